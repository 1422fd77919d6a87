// Fill unit that builds lines from decode beats and writes them into the victim way.
module fill_unit (
  input  logic         clk,
  input  logic         reset,

  // FILL PINS
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_start,
  input  logic [47:2]  fill_address,
  input  logic [2:0]   fill_count,
  input  logic [223:0] fill_uop,
  input  logic [31:0]  fill_immediate,
  input  logic [7:0]   fill_kind,
  input  logic [3:0]   fill_taken,

  // LOOP STATE
  input  logic         walk_active,
  input  logic         walk_busy,              // walk requested, pending or running
  input  logic         drop_partial,
  input  logic         loop_fetching,
  input  logic         fetch_valid,
  input  logic [5:0]   fetch_set,
  input  logic [1:0]   fetch_way,
  input  logic [5:0]   bank_read_set,
  input  logic [3:0]   bank_read_ways,

  // DATA BANK PORTS, BOTH HALVES OF A WAY ALIKE
  output logic [3:0]   bank_enable,
  output logic [3:0]   bank_write_enable,
  output logic [23:0]  bank_address,           // way w in bits 6w+5:6w
  output logic [255:0] half0_write_data,
  output logic [255:0] half1_write_data,

  // WRITE WINDOW AND TAG WRITE
  output logic         fill_block,
  output logic [1:0]   fill_way,
  output logic         fill_write,
  output logic [5:0]   fill_set,
  output logic [63:0]  fill_entry,
  output logic [47:2]  fill_write_address
);

  // INPUT QUEUE
  // Two beat registers at the pins let fill_ready be a register and still take a beat every cycle.
  logic         beat_start [2];
  logic [47:2]  beat_address [2];
  logic [2:0]   beat_count [2];
  logic [223:0] beat_uop [2];
  logic [31:0]  beat_immediate [2];
  logic [7:0]   beat_kind [2];
  logic [3:0]   beat_taken [2];
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   beats;
  logic         push;
  logic         pop;
  logic [1:0]   beats_next;
  logic         ready_q;
  logic [2:0]   decoded_count;

  assign push = fill_valid & fill_ready;
  assign beats_next = beats + {1'b0, push} - {1'b0, pop};
  assign decoded_count = ((fill_count == 3'd0) | (fill_count > 3'd4)) ? 3'd4 : fill_count;
  assign fill_ready = ready_q & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      beats <= 2'd0;
      ready_q <= 1'b0;
    end
    else begin
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      beats <= beats_next;
      ready_q <= (beats_next != 2'd2) & ~walk_busy;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_beat
    always_ff @(posedge clk) begin
      if (push & (write_slot == slot)) begin
        beat_start[slot] <= fill_start;
        beat_address[slot] <= fill_address;
        beat_count[slot] <= decoded_count;
        beat_uop[slot] <= fill_uop;
        beat_immediate[slot] <= fill_immediate;
        beat_kind[slot] <= fill_kind;
        beat_taken[slot] <= fill_taken;
      end
    end
  end

  // LINE BUFFER
  logic [55:0] buffer_uop [8];
  logic [7:0]  buffer_immediate [8];
  logic [3:0]  buffer_count;
  logic [1:0]  buffer_branches;
  logic        buffer_last_branch;
  logic [1:0]  buffer_taken;
  logic [1:0]  buffer_mask;
  logic [47:2] buffer_address;
  logic [1:0]  position;

  // SEGMENT OF THE HEAD BEAT
  // Each cycle takes micro-ops from the head beat up to the first point that closes the line, so at most one line closes.
  // Every micro-op that leaves the next address closes its line, so a line's micro-ops lie at consecutive addresses.
  logic        head_valid;
  logic        head_start;
  logic [47:2] head_address;
  logic [2:0]  head_count;
  logic [7:0]  head_kind;
  logic [3:0]  head_taken;
  logic        starting;
  logic [3:0]  base_count;
  logic [3:0]  next_count;
  logic [1:0]  next_branches;
  logic        next_last_branch;
  logic [1:0]  next_taken;
  logic [1:0]  next_mask;
  logic [47:2] next_address;
  logic        close;
  logic [1:0]  close_exit;
  logic [2:0]  segment_end;
  logic        done;

  assign head_valid = beats != 2'd0;
  assign head_start = beat_start[read_slot];
  assign head_address = beat_address[read_slot];
  assign head_count = beat_count[read_slot];
  assign head_kind = beat_kind[read_slot];
  assign head_taken = beat_taken[read_slot];
  assign starting = head_start & (position == 2'd0);
  assign base_count = starting ? 4'd0 : buffer_count;

  always_comb begin
    next_count = base_count;
    next_branches = starting ? 2'd0 : buffer_branches;
    next_last_branch = ~starting & buffer_last_branch;
    next_taken = starting ? 2'd0 : buffer_taken;
    next_mask = starting ? 2'd0 : buffer_mask;
    next_address = buffer_address;
    close = 1'b0;
    close_exit = 2'd0;
    segment_end = head_count;
    done = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (~done & (index >= 32'(position)) & (index < 32'(head_count))) begin
        if ((head_kind[2*index +: 2] == 2'd1) & (next_branches == 2'd2)) begin
          close = 1'b1;
          close_exit = {1'b0, next_last_branch};
          segment_end = 3'(index);
          done = 1'b1;
        end
        else begin
          if (next_count == 4'd0) begin
            next_address = head_address + 46'(index);
          end
          if (head_kind[2*index +: 2] == 2'd1) begin
            next_taken[next_branches[0]] = head_taken[index];
            next_mask[next_branches[0]] = 1'b1;
            next_branches = next_branches + 2'd1;
          end
          next_last_branch = head_kind[2*index +: 2] == 2'd1;
          next_count = next_count + 4'd1;
          if (head_kind[2*index +: 2] == 2'd2) begin
            close = 1'b1;
            close_exit = 2'd2;
            segment_end = 3'(index + 1);
            done = 1'b1;
          end
          else if (head_kind[2*index +: 2] == 2'd3) begin
            close = 1'b1;
            close_exit = 2'd3;
            segment_end = 3'(index + 1);
            done = 1'b1;
          end
          else if ((head_kind[2*index +: 2] == 2'd1) & head_taken[index]) begin
            close = 1'b1;
            close_exit = 2'd1;
            segment_end = 3'(index + 1);
            done = 1'b1;
          end
          else if (next_count == 4'd8) begin
            close = 1'b1;
            close_exit = {1'b0, next_last_branch};
            segment_end = 3'(index + 1);
            done = 1'b1;
          end
        end
      end
    end
  end

  // PLACEMENT
  // Micro-op j of the segment goes to slot base_count + j - position.
  logic [55:0] next_uop [8];
  logic [7:0]  next_immediate [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_place
    logic [1:0] offset;
    logic [1:0] source;
    logic       placed;

    assign offset = 2'(slot) - base_count[1:0];
    assign source = offset + position;
    assign placed = (4'(slot) >= base_count) & (4'(slot) < next_count);
    assign next_uop[slot] = placed ? beat_uop[read_slot][56*source +: 56] : buffer_uop[slot];
    assign next_immediate[slot] = placed ? beat_immediate[read_slot][8*source +: 8] : buffer_immediate[slot];
  end

  // WRITE REGISTER
  logic         write_valid;
  logic [55:0]  write_uop [8];
  logic [7:0]   write_immediate [8];
  logic [47:2]  write_address;
  logic [3:0]   write_count;
  logic [1:0]   write_taken;
  logic [1:0]   write_mask;
  logic [1:0]   write_exit;
  logic [1:0]   victim_way;
  logic [2:0]   waited;
  logic         window_first;
  logic         window_second;
  logic         can_close;
  logic         take_segment;
  logic         load_write;

  assign can_close = ~write_valid | window_second;
  assign take_segment = head_valid & ~walk_active & ~drop_partial & (~close | can_close);
  assign load_write = take_segment & close;
  assign pop = take_segment & (segment_end == head_count);

  always_ff @(posedge clk) begin
    if (reset | drop_partial) begin
      buffer_count <= 4'd0;
      buffer_branches <= 2'd0;
      buffer_last_branch <= 1'b0;
      buffer_taken <= 2'd0;
      buffer_mask <= 2'd0;
    end
    else if (load_write) begin
      buffer_count <= 4'd0;
      buffer_branches <= 2'd0;
      buffer_last_branch <= 1'b0;
      buffer_taken <= 2'd0;
      buffer_mask <= 2'd0;
    end
    else if (take_segment) begin
      buffer_count <= next_count;
      buffer_branches <= next_branches;
      buffer_last_branch <= next_last_branch;
      buffer_taken <= next_taken;
      buffer_mask <= next_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 2'd0;
    end
    else if (pop) begin
      position <= 2'd0;
    end
    else if (take_segment) begin
      position <= segment_end[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (take_segment) begin
      buffer_address <= next_address;
      buffer_uop <= next_uop;
      buffer_immediate <= next_immediate;
    end
  end

  // PSEUDO-LRU PER SET
  logic [2:0] lru [64];
  logic [2:0] lru_line;
  logic [1:0] lru_victim;

  for (genvar set = 0; set < 64; set++) begin : g_lru
    always_ff @(posedge clk) begin
      if (reset) begin
        lru[set] <= 3'd0;
      end
      else if (fetch_valid & (fetch_set == set)) begin
        lru[set][0] <= ~fetch_way[1];
        if (fetch_way[1]) begin
          lru[set][2] <= ~fetch_way[0];
        end
        else begin
          lru[set][1] <= ~fetch_way[0];
        end
      end
      else if (fill_write & (fill_set == set)) begin
        lru[set][0] <= ~fill_way[1];
        if (fill_way[1]) begin
          lru[set][2] <= ~fill_way[0];
        end
        else begin
          lru[set][1] <= ~fill_way[0];
        end
      end
    end
  end

  assign lru_line = lru[next_address[7:2]];
  assign lru_victim = lru_line[0] ? {1'b1, lru_line[2]} : {1'b0, lru_line[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end
    else if (load_write) begin
      write_valid <= 1'b1;
    end
    else if (window_second) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      write_uop <= next_uop;
      write_immediate <= next_immediate;
      write_address <= next_address;
      write_count <= next_count;
      write_taken <= next_taken;
      write_mask <= next_mask;
      write_exit <= close_exit;
      victim_way <= lru_victim;
    end
  end

  // WRITE WINDOW
  // Cycle W-1 is window_first and W is window_second; the loop keeps off the victim way in both.
  // The line goes at once while the loop is not fetching, and after four cycles in any case.
  logic start_window;

  assign start_window = write_valid & ~window_first & ~window_second & ~walk_busy & (~loop_fetching | (waited == 3'd4));

  always_ff @(posedge clk) begin
    if (reset) begin
      window_first <= 1'b0;
      window_second <= 1'b0;
      waited <= 3'd0;
    end
    else begin
      window_first <= start_window;
      window_second <= window_first;
      if (load_write | ~write_valid) begin
        waited <= 3'd0;
      end
      else if (waited != 3'd4) begin
        waited <= waited + 3'd1;
      end
    end
  end

  assign fill_block = window_first | window_second;
  assign fill_way = victim_way;
  assign fill_write = window_second;
  assign fill_set = write_address[7:2];
  assign fill_write_address = write_address;
  assign fill_entry = {1'b1, write_address[47:8], write_taken, write_mask, 13'd0, write_count, write_exit};

  // DATA BANK PORTS
  for (genvar way = 0; way < 4; way++) begin : g_bank
    assign bank_write_enable[way] = fill_write & (victim_way == way);
    assign bank_enable[way] = bank_read_ways[way] | bank_write_enable[way];
    assign bank_address[6*way +: 6] = bank_write_enable[way] ? fill_set : bank_read_set;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_write_data
    assign half0_write_data[56*slot +: 56] = write_uop[slot];
    assign half0_write_data[224 + 8*slot +: 8] = write_immediate[slot];
    assign half1_write_data[56*slot +: 56] = write_uop[slot + 4];
    assign half1_write_data[224 + 8*slot +: 8] = write_immediate[slot + 4];
  end

endmodule
