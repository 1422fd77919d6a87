// Micro-op cache of one core, following its own successor pointers to send one line a cycle to rename.
module uop_cache #(
  parameter int CHECKPOINT_DEPTH = 24
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,                // rewired when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out,

  // FILL FROM DECODE
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  fill_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   fill_count,
  input  logic [223:0] fill_uop,
  input  logic [31:0]  fill_immediate,
  input  logic [7:0]   fill_kind,
  input  logic [3:0]   fill_taken,

  // MISS REQUEST
  output logic         miss_valid,
  output logic [47:0]  miss_address,

  // LINES TO RENAME
  output logic         rename_valid,
  input  logic         rename_ready,
  output logic [447:0] rename_uop,
  output logic [63:0]  rename_immediate,
  output logic [47:0]  rename_address,
  output logic [3:0]   rename_count,
  output logic [1:0]   rename_taken,
  output logic [1:0]   rename_branch_mask,
  output logic [1:0]   rename_exit,
  output logic [5:0]   rename_checkpoint,
  output logic         rename_kill_valid,
  output logic [5:0]   rename_kill_checkpoint,
  output logic [3:0]   rename_kill_slot,

  // REDIRECT
  input  logic         redirect_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  redirect_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   redirect_checkpoint,
  input  logic [1:0]   redirect_taken,
  input  logic [1:0]   redirect_kind,

  // RETIRE
  input  logic         retire_valid,
  input  logic [5:0]   retire_checkpoint,
  input  logic [1:0]   retire_taken,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  retire_target,
  /* verilator lint_on UNUSEDSIGNAL */

  // APB4
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  assign scan_out = 17'd0;

  // CORE RESET
  logic core_reset;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (core_reset)
  );

  // INTERNAL NETS
  logic [255:0]  tag_read_data;
  logic          tag_read_enable;
  logic [5:0]    tag_read_address;
  logic [3:0]    tag_write_enable;
  logic [5:0]    tag_write_address;
  logic [63:0]   tag_write_data;
  logic [63:0]   tag_write_mask;
  logic [5:0]    bank_read_set;
  logic [3:0]    bank_read_ways;
  logic [3:0]    bank_enable;
  logic [3:0]    bank_write_enable;
  logic [23:0]   bank_address;
  logic [255:0]  half0_write_data;
  logic [255:0]  half1_write_data;
  logic [1023:0] half0_read_data;
  logic [1023:0] half1_read_data;
  logic [6:0]    table_enable;
  logic [6:0]    table_write_enable;
  logic [55:0]   table_address;
  logic [159:0]  table_write_data;
  logic [63:0]   target_write_data;
  logic [159:0]  table_read_data;
  logic [127:0]  target_read_data;

  logic          redirect_request;
  logic [5:0]    redirect_request_checkpoint;
  logic [1:0]    redirect_request_taken;
  logic          redirect_request_unnamed;
  logic          redirect_legal;
  logic          redirect_named;
  logic          redirect_flush;
  logic          override_flush;
  logic [5:0]    override_checkpoint;
  logic          redirect_event;
  logic [61:0]   named_history;
  logic [17:2]   named_address;
  logic [1:0]    named_way;
  logic [1:0]    named_taken;
  logic [1:0]    named_mask;
  logic [1:0]    named_path;
  logic [1:0]    named_exit;

  logic          restart_valid;
  logic          restart_kill;
  logic [47:2]   restart_address;
  logic [5:0]    restart_checkpoint;
  logic [5:0]    restart_trainee_set;
  logic [1:0]    restart_trainee_way;
  logic [1:0]    restart_trainee_path;
  logic [12:0]   restart_trainee_pointer;
  logic          restart_agree;
  logic          raise_valid;
  logic [5:0]    raise_set;
  logic [1:0]    raise_way;
  logic [12:0]   raise_pointer;
  logic          train_valid;
  logic [5:0]    train_set;
  logic [1:0]    train_way;
  logic [12:0]   train_pointer;
  logic          loop_waiting;
  logic          loop_fetching;

  logic          fill_block;
  logic [1:0]    fill_way;
  logic          fill_write;
  logic [5:0]    fill_set;
  logic [63:0]   fill_entry;
  logic [47:2]   fill_write_address;

  logic [2:0]    queue_count;
  logic          line_busy;
  logic          line_taken;

  logic          fetch_valid;
  logic [47:2]   fetch_address;
  logic [1:0]    fetch_way;
  logic [3:0]    fetch_count;
  logic [1:0]    fetch_taken;
  logic [1:0]    fetch_mask;
  logic [1:0]    fetch_exit;
  logic [1:0]    fetch_path;
  logic [12:0]   fetch_pointer;
  logic [5:0]    fetch_checkpoint;
  logic [63:0]   history;

  logic          verify_write;
  logic [5:0]    verify_checkpoint;
  logic [1:0]    verify_predicted;
  logic [2:0]    verify_provider;
  logic [31:0]   verify_provider_row;
  logic [63:0]   verify_target_row;
  logic [5:0]    verify_read_lost;

  logic          retire_go;
  logic [1:0]    retire_go_taken;
  logic [47:2]   retire_go_target;
  logic [63:0]   oldest_history;
  logic [34:2]   oldest_address;
  logic [1:0]    oldest_mask;
  logic [1:0]    oldest_taken;
  logic [1:0]    oldest_exit;
  logic [1:0]    oldest_predicted;
  logic [2:0]    oldest_provider;
  logic [31:0]   oldest_provider_row;
  logic [63:0]   oldest_target_row;
  logic [5:0]    oldest_read_lost;
  logic [5:0]    checkpoint_occupancy;
  logic          checkpoint_error;

  logic          walk_request;
  logic          walk_active;
  logic          walk_busy;
  logic [5:0]    walk_index;
  logic          pointer_enable;
  logic          override_enable;
  logic          miss_request;
  logic [47:2]   miss_request_address;
  logic          miss_pending;
  logic [47:2]   rename_line_address;

  logic          core_request;
  logic          core_write;
  logic [11:0]   core_address;
  logic [31:0]   core_write_data;
  logic [3:0]    core_write_strobe;
  logic          core_acknowledge;
  logic [31:0]   core_read_data;
  logic          core_error;

  // NEXT-LINE LOOP
  next_line #(
    .CHECKPOINT_DEPTH (CHECKPOINT_DEPTH)
  ) u_next_line (
    .clk                         (clk),
    .reset                       (core_reset),
    .tag_read_data               (tag_read_data),
    .tag_read_enable             (tag_read_enable),
    .tag_read_address            (tag_read_address),
    .bank_read_set               (bank_read_set),
    .bank_read_ways              (bank_read_ways),
    .redirect_valid              (redirect_valid),
    .redirect_address            (redirect_address[47:2]),
    .redirect_checkpoint         (redirect_checkpoint),
    .redirect_taken              (redirect_taken),
    .redirect_kind               (redirect_kind),
    .redirect_request            (redirect_request),
    .redirect_request_checkpoint (redirect_request_checkpoint),
    .redirect_request_taken      (redirect_request_taken),
    .redirect_request_unnamed    (redirect_request_unnamed),
    .redirect_legal              (redirect_legal),
    .redirect_named              (redirect_named),
    .redirect_flush              (redirect_flush),
    .override_flush              (override_flush),
    .override_checkpoint         (override_checkpoint),
    .named_set                   (named_address[7:2]),
    .named_way                   (named_way),
    .named_path                  (named_path),
    .named_taken                 (named_taken),
    .named_mask                  (named_mask),
    .named_exit                  (named_exit),
    .restart_valid               (restart_valid),
    .restart_kill                (restart_kill),
    .restart_address             (restart_address),
    .restart_checkpoint          (restart_checkpoint),
    .restart_trainee_set         (restart_trainee_set),
    .restart_trainee_way         (restart_trainee_way),
    .restart_trainee_path        (restart_trainee_path),
    .restart_trainee_pointer     (restart_trainee_pointer),
    .restart_agree               (restart_agree),
    .loop_waiting                (loop_waiting),
    .fill_block                  (fill_block),
    .fill_way                    (fill_way),
    .fill_write                  (fill_write),
    .fill_write_address          (fill_write_address),
    .loop_fetching               (loop_fetching),
    .queue_count                 (queue_count),
    .line_busy                   (line_busy),
    .checkpoint_occupancy        (checkpoint_occupancy),
    .fetch_valid                 (fetch_valid),
    .fetch_address               (fetch_address),
    .fetch_way                   (fetch_way),
    .fetch_count                 (fetch_count),
    .fetch_taken                 (fetch_taken),
    .fetch_mask                  (fetch_mask),
    .fetch_exit                  (fetch_exit),
    .fetch_path                  (fetch_path),
    .fetch_pointer               (fetch_pointer),
    .train_valid                 (train_valid),
    .train_set                   (train_set),
    .train_way                   (train_way),
    .train_pointer               (train_pointer),
    .walk_request                (walk_request),
    .pointer_enable              (pointer_enable),
    .walk_active                 (walk_active),
    .walk_busy                   (walk_busy),
    .walk_index                  (walk_index),
    .miss_valid                  (miss_request),
    .miss_address                (miss_request_address),
    .miss_pending                (miss_pending),
    .redirect_event              (redirect_event)
  );

  assign miss_valid = miss_request & ~core_reset;
  assign miss_address = {miss_request_address, 2'b00};

  // LINE OUTPUT
  line_output u_line_output (
    .clk                    (clk),
    .reset                  (core_reset),
    .half0_read_data        (half0_read_data),
    .half1_read_data        (half1_read_data),
    .fetch_valid            (fetch_valid),
    .fetch_address          (fetch_address),
    .fetch_way              (fetch_way),
    .fetch_count            (fetch_count),
    .fetch_taken            (fetch_taken),
    .fetch_mask             (fetch_mask),
    .fetch_exit             (fetch_exit),
    .fetch_checkpoint       (fetch_checkpoint),
    .redirect_flush         (redirect_flush),
    .override_flush         (override_flush),
    .override_checkpoint    (override_checkpoint),
    .queue_count            (queue_count),
    .line_busy              (line_busy),
    .rename_ready           (rename_ready),
    .rename_valid           (rename_valid),
    .rename_uop             (rename_uop),
    .rename_immediate       (rename_immediate),
    .rename_address         (rename_line_address),
    .rename_count           (rename_count),
    .rename_taken           (rename_taken),
    .rename_branch_mask     (rename_branch_mask),
    .rename_exit            (rename_exit),
    .rename_checkpoint      (rename_checkpoint),
    .rename_kill_valid      (rename_kill_valid),
    .rename_kill_checkpoint (rename_kill_checkpoint),
    .rename_kill_slot       (rename_kill_slot),
    .line_taken             (line_taken)
  );

  assign rename_address = {rename_line_address, 2'b00};

  // FILL UNIT
  fill_unit u_fill_unit (
    .clk                (clk),
    .reset              (core_reset),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_start         (fill_start),
    .fill_address       (fill_address[47:2]),
    .fill_count         (fill_count),
    .fill_uop           (fill_uop),
    .fill_immediate     (fill_immediate),
    .fill_kind          (fill_kind),
    .fill_taken         (fill_taken),
    .walk_active        (walk_active),
    .walk_busy          (walk_busy | walk_request),
    .drop_partial       (redirect_flush | override_flush | walk_active),
    .loop_fetching      (loop_fetching),
    .fetch_valid        (fetch_valid),
    .fetch_set          (fetch_address[7:2]),
    .fetch_way          (fetch_way),
    .bank_read_set      (bank_read_set),
    .bank_read_ways     (bank_read_ways),
    .bank_enable        (bank_enable),
    .bank_write_enable  (bank_write_enable),
    .bank_address       (bank_address),
    .half0_write_data   (half0_write_data),
    .half1_write_data   (half1_write_data),
    .fill_block         (fill_block),
    .fill_way           (fill_way),
    .fill_write         (fill_write),
    .fill_set           (fill_set),
    .fill_entry         (fill_entry),
    .fill_write_address (fill_write_address)
  );

  // POINTER UPDATE AND TAG WRITE PORT
  pointer_update u_pointer_update (
    .clk               (clk),
    .reset             (core_reset),
    .walk_active       (walk_active),
    .walk_index        (walk_index),
    .fill_write        (fill_write),
    .fill_set          (fill_set),
    .fill_way          (fill_way),
    .fill_entry        (fill_entry),
    .train_valid       (train_valid),
    .train_set         (train_set),
    .train_way         (train_way),
    .train_pointer     (train_pointer),
    .raise_valid       (raise_valid),
    .raise_set         (raise_set),
    .raise_way         (raise_way),
    .raise_pointer     (raise_pointer),
    .tag_write_enable  (tag_write_enable),
    .tag_write_address (tag_write_address),
    .tag_write_data    (tag_write_data),
    .tag_write_mask    (tag_write_mask)
  );

  // VERIFY PREDICTOR
  verify_predictor u_verify_predictor (
    .clk                     (clk),
    .reset                   (core_reset),
    .fetch_valid             (fetch_valid),
    .fetch_address           (fetch_address),
    .fetch_way               (fetch_way),
    .fetch_count             (fetch_count),
    .fetch_taken             (fetch_taken),
    .fetch_mask              (fetch_mask),
    .fetch_exit              (fetch_exit),
    .fetch_path              (fetch_path),
    .fetch_pointer           (fetch_pointer),
    .fetch_checkpoint        (fetch_checkpoint),
    .history                 (history),
    .loop_waiting            (loop_waiting),
    .walk_active             (walk_active),
    .override_enable         (override_enable),
    .redirect_flush          (redirect_flush),
    .override_flush          (override_flush),
    .redirect_named          (redirect_named),
    .redirect_taken          (redirect_request_taken),
    .named_history           (named_history),
    .named_address           (named_address),
    .named_taken             (named_taken),
    .named_mask              (named_mask),
    .retire_go               (retire_go),
    .retire_taken            (retire_go_taken),
    .retire_target           (retire_go_target),
    .oldest_history          (oldest_history),
    .oldest_address          (oldest_address),
    .oldest_mask             (oldest_mask),
    .oldest_taken            (oldest_taken),
    .oldest_exit             (oldest_exit),
    .oldest_predicted        (oldest_predicted),
    .oldest_provider         (oldest_provider),
    .oldest_provider_row     (oldest_provider_row),
    .oldest_target_row       (oldest_target_row),
    .oldest_read_lost        (oldest_read_lost),
    .table_enable            (table_enable),
    .table_write_enable      (table_write_enable),
    .table_address           (table_address),
    .table_write_data        (table_write_data),
    .target_write_data       (target_write_data),
    .table_read_data         (table_read_data),
    .target_read_data        (target_read_data),
    .verify_write            (verify_write),
    .verify_checkpoint       (verify_checkpoint),
    .verify_predicted        (verify_predicted),
    .verify_provider         (verify_provider),
    .verify_provider_row     (verify_provider_row),
    .verify_target_row       (verify_target_row),
    .verify_read_lost        (verify_read_lost),
    .restart_valid           (restart_valid),
    .restart_kill            (restart_kill),
    .restart_address         (restart_address),
    .restart_checkpoint      (restart_checkpoint),
    .restart_trainee_set     (restart_trainee_set),
    .restart_trainee_way     (restart_trainee_way),
    .restart_trainee_path    (restart_trainee_path),
    .restart_trainee_pointer (restart_trainee_pointer),
    .restart_agree           (restart_agree),
    .raise_valid             (raise_valid),
    .raise_set               (raise_set),
    .raise_way               (raise_way),
    .raise_pointer           (raise_pointer)
  );

  // CHECKPOINT QUEUE
  checkpoint_queue #(
    .CHECKPOINT_DEPTH (CHECKPOINT_DEPTH)
  ) u_checkpoint_queue (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .allocate            (fetch_valid),
    .allocate_history    (history),
    .allocate_address    (fetch_address),
    .allocate_way        (fetch_way),
    .allocate_taken      (fetch_taken),
    .allocate_mask       (fetch_mask),
    .allocate_path       (fetch_path),
    .allocate_exit       (fetch_exit),
    .allocate_number     (fetch_checkpoint),
    .verify_write        (verify_write),
    .verify_checkpoint   (verify_checkpoint),
    .verify_predicted    (verify_predicted),
    .verify_provider     (verify_provider),
    .verify_provider_row (verify_provider_row),
    .verify_target_row   (verify_target_row),
    .verify_read_lost    (verify_read_lost),
    .redirect_request    (redirect_request),
    .redirect_checkpoint (redirect_request_checkpoint),
    .redirect_unnamed    (redirect_request_unnamed),
    .redirect_legal      (redirect_legal),
    .redirect_named      (redirect_named),
    .override_flush      (override_flush),
    .override_checkpoint (override_checkpoint),
    .named_history       (named_history),
    .named_address       (named_address),
    .named_way           (named_way),
    .named_taken         (named_taken),
    .named_mask          (named_mask),
    .named_path          (named_path),
    .named_exit          (named_exit),
    .retire_valid        (retire_valid),
    .retire_checkpoint   (retire_checkpoint),
    .retire_taken        (retire_taken),
    .retire_target       (retire_target[47:2]),
    .retire_go           (retire_go),
    .retire_go_taken     (retire_go_taken),
    .retire_go_target    (retire_go_target),
    .oldest_history      (oldest_history),
    .oldest_address      (oldest_address),
    .oldest_mask         (oldest_mask),
    .oldest_taken        (oldest_taken),
    .oldest_exit         (oldest_exit),
    .oldest_predicted    (oldest_predicted),
    .oldest_provider     (oldest_provider),
    .oldest_provider_row (oldest_provider_row),
    .oldest_target_row   (oldest_target_row),
    .oldest_read_lost    (oldest_read_lost),
    .occupancy           (checkpoint_occupancy),
    .checkpoint_error    (checkpoint_error)
  );

  // REGISTERS
  apb_regs u_apb_regs (
    .pclk              (pclk),
    .presetn           (presetn),
    .scan_mode         (scan_mode),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_request      (core_request),
    .core_write        (core_write),
    .core_address      (core_address),
    .core_write_data   (core_write_data),
    .core_write_strobe (core_write_strobe),
    .core_acknowledge  (core_acknowledge),
    .core_read_data    (core_read_data),
    .core_error        (core_error)
  );

  core_registers u_core_registers (
    .clk                    (clk),
    .reset                  (core_reset),
    .presetn                (presetn),
    .scan_mode              (scan_mode),
    .core_request           (core_request),
    .core_write             (core_write),
    .core_address           (core_address),
    .core_write_data        (core_write_data),
    .core_write_strobe      (core_write_strobe),
    .core_acknowledge       (core_acknowledge),
    .core_read_data         (core_read_data),
    .core_error             (core_error),
    .line_taken             (line_taken),
    .kill_sent              (rename_kill_valid),
    .miss_sent              (miss_request),
    .redirect_taken         (redirect_event),
    .walk_busy              (walk_busy),
    .miss_pending           (miss_pending),
    .checkpoint_error_event (checkpoint_error),
    .checkpoint_occupancy   (checkpoint_occupancy),
    .pointer_enable         (pointer_enable),
    .override_enable        (override_enable),
    .walk_request           (walk_request)
  );

  // TAG ARRAYS
  tag_ram u_tag_way0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (tag_read_data[64*0 +: 64]),
    .write_enable  (tag_write_enable[0]),
    .write_address (tag_write_address),
    .write_data    (tag_write_data),
    .write_mask    (tag_write_mask)
  );

  tag_ram u_tag_way1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (tag_read_data[64*1 +: 64]),
    .write_enable  (tag_write_enable[1]),
    .write_address (tag_write_address),
    .write_data    (tag_write_data),
    .write_mask    (tag_write_mask)
  );

  tag_ram u_tag_way2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (tag_read_data[64*2 +: 64]),
    .write_enable  (tag_write_enable[2]),
    .write_address (tag_write_address),
    .write_data    (tag_write_data),
    .write_mask    (tag_write_mask)
  );

  tag_ram u_tag_way3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (tag_read_data[64*3 +: 64]),
    .write_enable  (tag_write_enable[3]),
    .write_address (tag_write_address),
    .write_data    (tag_write_data),
    .write_mask    (tag_write_mask)
  );

  // DATA BANKS
  data_ram u_data_way0_half0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (bank_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address[6*0 +: 6]),
    .write_data   (half0_write_data),
    .read_data    (half0_read_data[256*0 +: 256])
  );

  data_ram u_data_way0_half1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (bank_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address[6*0 +: 6]),
    .write_data   (half1_write_data),
    .read_data    (half1_read_data[256*0 +: 256])
  );

  data_ram u_data_way1_half0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (bank_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address[6*1 +: 6]),
    .write_data   (half0_write_data),
    .read_data    (half0_read_data[256*1 +: 256])
  );

  data_ram u_data_way1_half1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (bank_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address[6*1 +: 6]),
    .write_data   (half1_write_data),
    .read_data    (half1_read_data[256*1 +: 256])
  );

  data_ram u_data_way2_half0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (bank_enable[2]),
    .write_enable (bank_write_enable[2]),
    .address      (bank_address[6*2 +: 6]),
    .write_data   (half0_write_data),
    .read_data    (half0_read_data[256*2 +: 256])
  );

  data_ram u_data_way2_half1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (bank_enable[2]),
    .write_enable (bank_write_enable[2]),
    .address      (bank_address[6*2 +: 6]),
    .write_data   (half1_write_data),
    .read_data    (half1_read_data[256*2 +: 256])
  );

  data_ram u_data_way3_half0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (bank_enable[3]),
    .write_enable (bank_write_enable[3]),
    .address      (bank_address[6*3 +: 6]),
    .write_data   (half0_write_data),
    .read_data    (half0_read_data[256*3 +: 256])
  );

  data_ram u_data_way3_half1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (bank_enable[3]),
    .write_enable (bank_write_enable[3]),
    .address      (bank_address[6*3 +: 6]),
    .write_data   (half1_write_data),
    .read_data    (half1_read_data[256*3 +: 256])
  );

  // PREDICTOR TABLES
  predictor_ram #(.WIDTH(32)) u_bimodal (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (table_enable[0]),
    .write_enable (table_write_enable[0]),
    .address      (table_address[8*0 +: 8]),
    .write_data   (table_write_data[32*0 +: 32]),
    .read_data    (table_read_data[32*0 +: 32])
  );

  predictor_ram #(.WIDTH(32)) u_tagged1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (table_enable[1]),
    .write_enable (table_write_enable[1]),
    .address      (table_address[8*1 +: 8]),
    .write_data   (table_write_data[32*1 +: 32]),
    .read_data    (table_read_data[32*1 +: 32])
  );

  predictor_ram #(.WIDTH(32)) u_tagged2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (table_enable[2]),
    .write_enable (table_write_enable[2]),
    .address      (table_address[8*2 +: 8]),
    .write_data   (table_write_data[32*2 +: 32]),
    .read_data    (table_read_data[32*2 +: 32])
  );

  predictor_ram #(.WIDTH(32)) u_tagged3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (table_enable[3]),
    .write_enable (table_write_enable[3]),
    .address      (table_address[8*3 +: 8]),
    .write_data   (table_write_data[32*3 +: 32]),
    .read_data    (table_read_data[32*3 +: 32])
  );

  predictor_ram #(.WIDTH(32)) u_tagged4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (table_enable[4]),
    .write_enable (table_write_enable[4]),
    .address      (table_address[8*4 +: 8]),
    .write_data   (table_write_data[32*4 +: 32]),
    .read_data    (table_read_data[32*4 +: 32])
  );

  predictor_ram #(.WIDTH(64)) u_target0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (table_enable[5]),
    .write_enable (table_write_enable[5]),
    .address      (table_address[8*5 +: 8]),
    .write_data   (target_write_data),
    .read_data    (target_read_data[64*0 +: 64])
  );

  predictor_ram #(.WIDTH(64)) u_target1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (table_enable[6]),
    .write_enable (table_write_enable[6]),
    .address      (table_address[8*6 +: 8]),
    .write_data   (target_write_data),
    .read_data    (target_read_data[64*1 +: 64])
  );
endmodule
