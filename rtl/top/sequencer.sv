// Sequencer: layer queue, pass start, pass counters, strobes and drain timing
//
// Queue. Two entries. A layer takes the entry and weight set of the parity of
// its sequence number, so layers alternate sets A and B. Pointers (sequence
// numbers modulo 4): write_pointer (next to be queued), head_pointer (head,
// retired when its last pass ends), weight_pointer (layer whose weight beats
// the port takes), activation_pointer (layer whose activation tiles the port
// takes) and next_pointer (layer of the next pass to start).
//
// Passes. A pass of K channels runs K/2 cycles u = 8j + s. In its cycle u
// (the cycle in which the SRAM addresses are presented) it reads activation
// word u of its buffer and, for pair j + 1, weight word h*K/2 + 8(j+1) + s of
// its set; in its last pair it reads the next pass's first pair instead, if
// that pass is known (its layer's weights loaded), else the sequencer reads it
// in eight cycles of their own before that pass. The strobes of cycle u reach
// the tiles three cycles later, with the data. A pass starts in the cycle
// after the last word of its activation tile is written, or later if the pass
// before it is still running, its first pair is not yet loaded, or it drains
// and output staging lacks room for eight rows.
//
// Drain. Pixel p of a draining pass is drained in pass cycle K/2 - 1 + p,
// seven cycles after its last window write at the tile.
module sequencer #(
  parameter int COLUMNS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // layer commands
  input  logic        enqueue,
  input  logic [4:0]  enqueue_pairs,  // pairs modulo 32: 32 is 0
  input  logic        enqueue_dense,
  input  logic        enqueue_clear,
  input  logic        enqueue_drain,
  input  logic [15:0] enqueue_tiles,
  output logic        queue_room,
  output logic [1:0]  queued,
  output logic [15:0] done_count,

  // activation port and buffers
  output logic        activation_layer_waiting,
  output logic [4:0]  activation_layer_pairs,
  output logic [1:0]  buffer_available,
  input  logic        tile_open,
  input  logic        tile_open_buffer,
  input  logic        tile_done,
  input  logic        tile_done_buffer,

  // weight port and sets
  output logic        weight_layer_waiting,
  output logic        weight_layer_set,
  output logic [9:0]  weight_last_beat,
  input  logic        weight_layer_closed,
  input  logic        weight_layer_loaded,
  input  logic        weight_loaded_set,

  // output staging
  input  logic        room8,
  output logic        reserve8,

  // SRAM reads
  output logic        activation_read_enable,
  output logic        activation_read_buffer,
  output logic [7:0]  activation_read_addr,
  output logic        weight_read_enable,
  output logic        weight_read_set,
  output logic [7:0]  weight_read_addr,

  // tile strobes of this cycle, three cycles ahead of the tiles
  output logic        strobe_window_valid,
  output logic        strobe_window_swap,
  output logic [2:0]  strobe_accum_pixel,
  output logic        strobe_accum_clear,
  output logic        strobe_weight_valid,
  output logic [2:0]  strobe_weight_pe,
  output logic        strobe_drain_valid,
  output logic [2:0]  strobe_drain_pixel
);

  localparam int SLOTS = 2 * COLUMNS;

  // ---------------------------------------------------------------------------
  // Queue entries (the entry of a layer is its sequence number modulo 2)
  // pairs modulo 32 (32 is 0): every count below is taken modulo its width
  logic [4:0]  queue_pairs [2];
  logic        queue_dense [2];
  logic        queue_clear [2];
  logic        queue_drain [2];
  logic [15:0] queue_tiles [2];
  logic [1:0]  loaded;

  logic [1:0]  write_pointer;
  logic [1:0]  head_pointer;
  logic [1:0]  weight_pointer;
  logic [1:0]  activation_pointer;
  logic [15:0] activation_tile;

  logic        retire;

  // ---------------------------------------------------------------------------
  // Running pass
  logic       pass_active;
  logic [4:0] pass_pair;
  logic [2:0] pass_step;
  logic [4:0] pass_final_pair;
  logic       pass_buffer;
  logic       pass_entry;
  logic       pass_clear;
  logic       pass_drain;
  logic       pass_final;
  logic       pass_retires;
  logic [4:0] weight_pair;
  logic       pass_in_last_pair;
  logic       pass_ends;

  assign queued = write_pointer - head_pointer;
  assign queue_room = (queued != 2'd2);

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue_pairs[write_pointer[0]] <= enqueue_pairs;
      queue_dense[write_pointer[0]] <= enqueue_dense;
      queue_clear[write_pointer[0]] <= enqueue_clear;
      queue_drain[write_pointer[0]] <= enqueue_drain;
      queue_tiles[write_pointer[0]] <= enqueue_tiles;
    end
  end

  // Counts derived from each entry, a cycle after it is written: the last
  // weight beat, 64 x pairs - 1 (dense, pairs <= 16) or 32 x pairs - 1
  // (sparse, pairs <= 32), and tiles - 1. No port or pass uses an entry in the
  // cycle after it is queued.
  logic [9:0]  queue_weight_last [2];
  logic [15:0] queue_tile_last [2];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      queue_weight_last[e] <= queue_dense[e] ? ({queue_pairs[e][3:0], 6'd0} - 10'd1) : ({queue_pairs[e], 5'd0} - 10'd1);
      queue_tile_last[e] <= queue_tiles[e] - 16'd1;
    end
  end

  // Weight port: the layer weight_pointer takes 4 x K/2 beats (sparse) or
  // 4 x K (dense)
  assign weight_layer_waiting = (weight_pointer != write_pointer);
  assign weight_layer_set     = weight_pointer[0];
  assign weight_last_beat     = queue_weight_last[weight_pointer[0]];

  // Activation port: the layer activation_pointer takes its tiles in turn. The
  // port counts the tiles it opens, so the count does not wait on the stream's
  // valid. A layer waits for tiles from the second cycle after it is queued
  // (write_pointer_q), so the last-tile compare may be registered: a tile
  // opens at least eight cycles after the one before it.
  logic       activation_last_tile;
  logic [1:0] write_pointer_q;

  assign activation_layer_waiting = (activation_pointer != write_pointer_q);
  assign activation_layer_pairs   = queue_pairs[activation_pointer[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q      <= 2'd0;
      activation_last_tile <= 1'b0;
    end else begin
      write_pointer_q      <= write_pointer;
      activation_last_tile <= (activation_tile == queue_tiles[activation_pointer[0]] - 16'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer      <= 2'd0;
      head_pointer       <= 2'd0;
      weight_pointer     <= 2'd0;
      activation_pointer <= 2'd0;
      activation_tile    <= 16'd0;
      loaded             <= 2'b00;
    end else begin
      if (enqueue)
        write_pointer <= write_pointer + 2'd1;
      if (retire)
        head_pointer <= head_pointer + 2'd1;
      if (weight_layer_closed)
        weight_pointer <= weight_pointer + 2'd1;
      if (tile_open) begin
        if (activation_last_tile) begin
          activation_tile    <= 16'd0;
          activation_pointer <= activation_pointer + 2'd1;
        end else begin
          activation_tile <= activation_tile + 16'd1;
        end
      end
      for (int e = 0; e < 2; e++) begin
        if (weight_layer_loaded && weight_loaded_set == e[0])
          loaded[e] <= 1'b1;
        else if (retire && pass_entry == e[0])
          loaded[e] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Activation buffers: filling (a tile assigned) and full (until its last read)
  logic [1:0] buffer_filling;
  logic [1:0] buffer_full;

  assign pass_ends = pass_active & pass_in_last_pair & (pass_step == 3'd7);
  assign retire    = pass_ends & pass_retires;

  // Next pass
  logic [1:0]  next_pointer;
  logic [15:0] next_tile;
  logic        next_phase;
  logic        next_buffer;
  logic        preloaded;
  logic        preload_active;
  logic [2:0]  preload_count;

  logic        next_entry;
  logic [4:0]  next_pairs;
  logic        next_known;
  logic        next_final;
  logic        next_clear;
  logic        next_drain;
  logic        next_last_tile;
  logic [4:0]  next_pair_base;
  logic [4:0]  next_final_pair;
  logic        activation_present;
  logic        start;
  logic        preload_start;

  assign next_entry      = next_pointer[0];
  assign next_pairs      = queue_pairs[next_entry];
  assign next_known      = (next_pointer != write_pointer) & loaded[next_entry];
  assign next_final      = ~queue_dense[next_entry] | next_phase;
  assign next_clear      = queue_clear[next_entry] & ~next_phase;
  assign next_pair_base  = next_phase ? next_pairs : 5'd0;
  assign next_final_pair = next_pairs - 5'd1;

  // The phase-1 pass of a dense tile reads the buffer that phase 0 read
  assign activation_present = next_phase | buffer_full[next_buffer] | (tile_done & (tile_done_buffer == next_buffer));
  assign start              = preloaded & activation_present & (~next_drain | room8) & (~pass_active | pass_ends);
  assign preload_start      = ~preload_active & ~preloaded & next_known & (~pass_active | pass_ends);
  assign reserve8           = start & next_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active       <= 1'b0;
      pass_pair         <= 5'd0;
      pass_step         <= 3'd0;
      pass_final_pair   <= 5'd0;
      pass_in_last_pair <= 1'b0;
      pass_buffer       <= 1'b0;
      pass_entry        <= 1'b0;
      pass_clear        <= 1'b0;
      pass_drain        <= 1'b0;
      pass_final        <= 1'b0;
      pass_retires      <= 1'b0;
      weight_pair       <= 5'd0;
      next_pointer      <= 2'd0;
      next_tile         <= 16'd0;
      next_phase        <= 1'b0;
      next_buffer       <= 1'b0;
    end else if (start) begin
      pass_active       <= 1'b1;
      pass_pair         <= 5'd0;
      pass_step         <= 3'd0;
      pass_final_pair   <= next_final_pair;
      pass_in_last_pair <= (next_final_pair == 5'd0);
      pass_buffer       <= next_buffer;
      pass_entry        <= next_entry;
      pass_clear        <= next_clear;
      pass_drain        <= next_drain;
      pass_final        <= next_final;
      pass_retires      <= next_final & next_last_tile;
      weight_pair       <= next_pair_base + 5'd1;
      if (!next_final) begin
        next_phase <= 1'b1;
      end else begin
        next_phase  <= 1'b0;
        next_buffer <= ~next_buffer;
        if (next_last_tile) begin
          next_tile    <= 16'd0;
          next_pointer <= next_pointer + 2'd1;
        end else begin
          next_tile <= next_tile + 16'd1;
        end
      end
    end else if (pass_active) begin
      if (pass_ends)
        pass_active <= 1'b0;
      pass_step <= pass_step + 3'd1;
      if (pass_step == 3'd7) begin
        pass_pair         <= pass_pair + 5'd1;
        weight_pair       <= weight_pair + 5'd1;
        pass_in_last_pair <= (pass_pair + 5'd1 == pass_final_pair);
      end
    end
  end

  // Whether the next pass's tile is its layer's last, and whether it drains,
  // taken a cycle late: a pass starts at least eight cycles after the one
  // before it, and long after its layer was queued (its weights must be
  // loaded)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_last_tile <= 1'b0;
      next_drain     <= 1'b0;
    end else begin
      next_last_tile <= (next_tile == queue_tile_last[next_entry]);
      next_drain     <= queue_drain[next_entry] & next_final;
    end
  end

  // First pair of the next pass: in the last pair of the running pass if the
  // next pass is known at its start, else in eight cycles of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preloaded      <= 1'b0;
      preload_active <= 1'b0;
      preload_count  <= 3'd0;
    end else begin
      if (start)
        preloaded <= 1'b0;
      else if (pass_active && pass_in_last_pair && pass_step == 3'd0)
        preloaded <= next_known;
      else if (preload_active && preload_count == 3'd7)
        preloaded <= 1'b1;

      if (preload_start) begin
        preload_active <= 1'b1;
        preload_count  <= 3'd0;
      end else if (preload_active) begin
        if (preload_count == 3'd7)
          preload_active <= 1'b0;
        preload_count <= preload_count + 3'd1;
      end
    end
  end

  // Buffer states
  assign buffer_available[0] = ~buffer_filling[0] & (~buffer_full[0] | (pass_active & ~pass_buffer & pass_final & pass_in_last_pair & (pass_step >= 3'd6)));
  assign buffer_available[1] = ~buffer_filling[1] & (~buffer_full[1] | (pass_active &  pass_buffer & pass_final & pass_in_last_pair & (pass_step >= 3'd6)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_filling <= 2'b00;
      buffer_full    <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (tile_open && tile_open_buffer == b[0])
          buffer_filling[b] <= 1'b1;
        else if (tile_done && tile_done_buffer == b[0])
          buffer_filling[b] <= 1'b0;

        if (tile_done && tile_done_buffer == b[0])
          buffer_full[b] <= 1'b1;
        else if (pass_ends && pass_final && pass_buffer == b[0])
          buffer_full[b] <= 1'b0;
      end
    end
  end

  // Retired layers
  always_ff @(posedge clk) begin
    if (!rst_n)
      done_count <= 16'd0;
    else if (retire)
      done_count <= done_count + 16'd1;
  end

  // ---------------------------------------------------------------------------
  // SRAM reads and strobes of this cycle
  logic       own_read;
  logic       overlap_read;
  logic [2:0] weight_slot;
  logic       weight_slot_used;

  assign own_read         = pass_active & ~pass_in_last_pair;
  assign overlap_read     = pass_active & pass_in_last_pair & ((pass_step == 3'd0) ? next_known : preloaded);
  assign weight_slot      = preload_active ? preload_count : pass_step;
  assign weight_slot_used = ({1'b0, weight_slot} < 4'(SLOTS));

  assign activation_read_enable = pass_active;
  assign activation_read_buffer = pass_buffer;
  assign activation_read_addr   = {pass_pair, pass_step};

  assign weight_read_enable = (own_read | overlap_read | preload_active) & weight_slot_used;
  assign weight_read_set    = own_read ? pass_entry : next_entry;
  assign weight_read_addr   = own_read ? {weight_pair, pass_step} : {next_pair_base, weight_slot};

  assign strobe_window_valid = pass_active;
  assign strobe_window_swap  = pass_active & (pass_step == 3'd0);
  assign strobe_accum_pixel  = pass_step;
  assign strobe_accum_clear  = pass_active & pass_clear & (pass_pair == 5'd0);
  assign strobe_weight_valid = weight_read_enable;
  assign strobe_weight_pe    = weight_slot;

  // Drain reads: pixel 0 in the last cycle of the pass, pixels 1 to 7 after it
  logic       drain_active;
  logic [2:0] drain_pixel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_pixel  <= 3'd0;
    end else if (pass_ends && pass_drain) begin
      drain_active <= 1'b1;
      drain_pixel  <= 3'd1;
    end else if (drain_active) begin
      if (drain_pixel == 3'd7)
        drain_active <= 1'b0;
      drain_pixel <= drain_pixel + 3'd1;
    end
  end

  assign strobe_drain_valid = (pass_ends & pass_drain) | drain_active;
  assign strobe_drain_pixel = drain_active ? drain_pixel : 3'd0;

endmodule
