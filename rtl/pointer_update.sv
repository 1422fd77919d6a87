// Tag write port of the four ways, shared by the invalidate walk, the fill unit and queued pointer writes.
module pointer_update (
  input  logic        clk,
  input  logic        reset,

  // WALK
  input  logic        walk_active,
  input  logic [5:0]  walk_index,

  // FILL WRITE
  input  logic        fill_write,
  input  logic [5:0]  fill_set,
  input  logic [1:0]  fill_way,
  input  logic [63:0] fill_entry,

  // POINTER WRITE REQUESTS
  input  logic        train_valid,
  input  logic [5:0]  train_set,
  input  logic [1:0]  train_way,
  input  logic [12:0] train_pointer,
  input  logic        raise_valid,
  input  logic [5:0]  raise_set,
  input  logic [1:0]  raise_way,
  input  logic [12:0] raise_pointer,

  // TAG WRITE PORT
  output logic [3:0]  tag_write_enable,
  output logic [5:0]  tag_write_address,
  output logic [63:0] tag_write_data,
  output logic [63:0] tag_write_mask
);

  localparam logic [63:0] POINTER_MASK = 64'h0000_0000_0007_FFC0;

  // NEW REQUEST
  // A restart's training write wins over a confidence raise in the same cycle, and the raise is dropped.
  logic        request_valid;
  logic [5:0]  request_set;
  logic [1:0]  request_way;
  logic [12:0] request_pointer;

  assign request_valid = (train_valid | raise_valid) & ~walk_active;
  assign request_set = train_valid ? train_set : raise_set;
  assign request_way = train_valid ? train_way : raise_way;
  assign request_pointer = train_valid ? train_pointer : raise_pointer;

  // QUEUE
  logic        entry_valid [4];
  logic [5:0]  entry_set [4];
  logic [1:0]  entry_way [4];
  logic [12:0] entry_pointer [4];
  logic [1:0]  read_slot;
  logic [1:0]  write_slot;
  logic [2:0]  count;
  logic        port_free;
  logic        pop;
  logic        push;
  logic        head_write;
  logic        request_filled;

  assign port_free = ~walk_active & ~fill_write;
  assign pop = (count != 3'd0) & (port_free | ~entry_valid[read_slot]);
  assign head_write = pop & entry_valid[read_slot];
  assign request_filled = fill_write & (fill_set == request_set) & (fill_way == request_way);
  assign push = request_valid & ~request_filled & (count != 3'd4);

  always_ff @(posedge clk) begin
    if (reset | walk_active) begin
      read_slot <= 2'd0;
      write_slot <= 2'd0;
      count <= 3'd0;
    end
    else begin
      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
      if (push) begin
        write_slot <= write_slot + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // A fill to a queued set and way drops that write, since the pointer was meant for the old line.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic stale;

    assign stale = fill_write & (fill_set == entry_set[slot]) & (fill_way == entry_way[slot]);

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[slot] <= 1'b0;
      end
      else if (push & (write_slot == slot)) begin
        entry_valid[slot] <= 1'b1;
      end
      else if ((pop & (read_slot == slot)) | stale) begin
        entry_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (push & (write_slot == slot)) begin
        entry_set[slot] <= request_set;
        entry_way[slot] <= request_way;
        entry_pointer[slot] <= request_pointer;
      end
    end
  end

  // PORT PRIORITY: WALK, FILL, POINTER
  always_comb begin
    tag_write_enable = 4'd0;
    tag_write_address = entry_set[read_slot];
    tag_write_data = {45'd0, entry_pointer[read_slot], 6'd0};
    tag_write_mask = POINTER_MASK;
    if (walk_active) begin
      tag_write_enable = 4'b1111;
      tag_write_address = walk_index;
      tag_write_data = 64'd0;
      tag_write_mask = '1;
    end
    else if (fill_write) begin
      tag_write_enable[fill_way] = 1'b1;
      tag_write_address = fill_set;
      tag_write_data = fill_entry;
      tag_write_mask = '1;
    end
    else if (head_write) begin
      tag_write_enable[entry_way[read_slot]] = 1'b1;
    end
  end

endmodule
