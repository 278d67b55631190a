// Sequencer: layer queue, pass start, pass counters, strobes and drain timing
//
// Queue. Two entries. A layer takes the entry and weight set of the parity of
// its sequence number, so layers alternate sets A and B. Pointers (sequence
// numbers modulo 4): wr_ptr (next to be queued), hd_ptr (head, retired when
// its last pass ends), wp_ptr (layer whose weight beats the port takes),
// af_ptr (layer whose activation tiles the port takes) and nx_ptr (layer of
// the next pass to start).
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
  input  logic [4:0]  en_pairs,       // pairs modulo 32: 32 is 0
  input  logic        en_dense,
  input  logic        en_clear,
  input  logic        en_drain,
  input  logic [15:0] en_tiles,
  output logic        q_room,
  output logic [1:0]  queued,
  output logic [15:0] done_count,

  // activation port and buffers
  output logic        af_avail,
  output logic [4:0]  af_pairs,
  output logic [1:0]  buf_avail,
  input  logic        tile_open,
  input  logic        tile_open_buf,
  input  logic        tile_done,
  input  logic        tile_done_buf,

  // weight port and sets
  output logic        wq_avail,
  output logic        wq_set,
  output logic [9:0]  wq_last,
  input  logic        wl_closed,
  input  logic        wl_loaded,
  input  logic        wl_loaded_set,

  // output staging
  input  logic        room8,
  output logic        reserve8,

  // SRAM reads
  output logic        a_rd_en,
  output logic        a_rd_buf,
  output logic [7:0]  a_rd_addr,
  output logic        w_rd_en,
  output logic        w_rd_set,
  output logic [7:0]  w_rd_addr,

  // tile strobes of this cycle, three cycles ahead of the tiles
  output logic        st_window_valid,
  output logic        st_window_swap,
  output logic [2:0]  st_accum_pixel,
  output logic        st_accum_clear,
  output logic        st_weight_valid,
  output logic [2:0]  st_weight_pe,
  output logic        st_drain_valid,
  output logic [2:0]  st_drain_pixel
);

  localparam int SLOTS = 2 * COLUMNS;

  // ---------------------------------------------------------------------------
  // Queue entries (the entry of a layer is its sequence number modulo 2)
  // pairs modulo 32 (32 is 0): every count below is taken modulo its width
  logic [4:0]  q_pairs [2];
  logic        q_dense [2];
  logic        q_clear [2];
  logic        q_drain [2];
  logic [15:0] q_tiles [2];
  logic [1:0]  loaded;

  logic [1:0]  wr_ptr;
  logic [1:0]  hd_ptr;
  logic [1:0]  wp_ptr;
  logic [1:0]  af_ptr;
  logic [15:0] af_tile;

  logic        retire;

  // ---------------------------------------------------------------------------
  // Running pass
  logic       rn_active;
  logic [4:0] rn_j;
  logic [2:0] rn_s;
  logic [4:0] rn_jlast;
  logic       rn_buf;
  logic       rn_slot;
  logic       rn_clear;
  logic       rn_drain;
  logic       rn_final;
  logic       rn_lastpass;
  logic [4:0] wpa;
  logic       rn_lastpair;
  logic       rn_endnow;

  assign queued = wr_ptr - hd_ptr;
  assign q_room = (queued != 2'd2);

  always_ff @(posedge clk) begin
    if (enqueue) begin
      q_pairs[wr_ptr[0]] <= en_pairs;
      q_dense[wr_ptr[0]] <= en_dense;
      q_clear[wr_ptr[0]] <= en_clear;
      q_drain[wr_ptr[0]] <= en_drain;
      q_tiles[wr_ptr[0]] <= en_tiles;
    end
  end

  // Counts derived from each entry, a cycle after it is written: the last
  // weight beat, 64 x pairs - 1 (dense, pairs <= 16) or 32 x pairs - 1
  // (sparse, pairs <= 32), and tiles - 1. No port or pass uses an entry in the
  // cycle after it is queued.
  logic [9:0]  q_wlast [2];
  logic [15:0] q_tlast [2];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      q_wlast[e] <= q_dense[e] ? ({q_pairs[e][3:0], 6'd0} - 10'd1) : ({q_pairs[e], 5'd0} - 10'd1);
      q_tlast[e] <= q_tiles[e] - 16'd1;
    end
  end

  // Weight port: the layer wp_ptr takes 4 x K/2 beats (sparse) or 4 x K (dense)
  assign wq_avail    = (wp_ptr != wr_ptr);
  assign wq_set      = wp_ptr[0];
  assign wq_last     = q_wlast[wp_ptr[0]];

  // Activation port: the layer af_ptr takes its tiles in turn. The port counts
  // the tiles it opens, so the count does not wait on the stream's valid. A
  // layer waits for tiles from the second cycle after it is queued (wr_ptr_q),
  // so the last-tile compare may be registered: a tile opens at least eight
  // cycles after the one before it.
  logic       af_last_tile;
  logic [1:0] wr_ptr_q;

  assign af_avail     = (af_ptr != wr_ptr_q);
  assign af_pairs     = q_pairs[af_ptr[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr_q     <= 2'd0;
      af_last_tile <= 1'b0;
    end else begin
      wr_ptr_q     <= wr_ptr;
      af_last_tile <= (af_tile == q_tiles[af_ptr[0]] - 16'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr  <= 2'd0;
      hd_ptr  <= 2'd0;
      wp_ptr  <= 2'd0;
      af_ptr  <= 2'd0;
      af_tile <= 16'd0;
      loaded  <= 2'b00;
    end else begin
      if (enqueue)
        wr_ptr <= wr_ptr + 2'd1;
      if (retire)
        hd_ptr <= hd_ptr + 2'd1;
      if (wl_closed)
        wp_ptr <= wp_ptr + 2'd1;
      if (tile_open) begin
        if (af_last_tile) begin
          af_tile <= 16'd0;
          af_ptr  <= af_ptr + 2'd1;
        end else begin
          af_tile <= af_tile + 16'd1;
        end
      end
      for (int e = 0; e < 2; e++) begin
        if (wl_loaded && wl_loaded_set == e[0])
          loaded[e] <= 1'b1;
        else if (retire && rn_slot == e[0])
          loaded[e] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Activation buffers: filling (a tile assigned) and full (until its last read)
  logic [1:0] bfill;
  logic [1:0] bfull;

  assign rn_endnow   = rn_active & rn_lastpair & (rn_s == 3'd7);
  assign retire      = rn_endnow & rn_lastpass;

  // Next pass
  logic [1:0]  nx_ptr;
  logic [15:0] nx_tile;
  logic        nx_h;
  logic        nx_buf;
  logic        preloaded;
  logic        pl_active;
  logic [2:0]  pl_cnt;

  logic        nx_slot;
  logic [4:0]  nx_pairs;
  logic        nx_known;
  logic        nx_final;
  logic        nx_clear;
  logic        nx_drain;
  logic        nx_last_tile;
  logic [4:0]  nx_pa0;
  logic [4:0]  nx_pairs_m1;
  logic        act_ok;
  logic        start;
  logic        pl_start;

  assign nx_slot      = nx_ptr[0];
  assign nx_pairs     = q_pairs[nx_slot];
  assign nx_known     = (nx_ptr != wr_ptr) & loaded[nx_slot];
  assign nx_final     = ~q_dense[nx_slot] | nx_h;
  assign nx_clear     = q_clear[nx_slot] & ~nx_h;
  assign nx_pa0       = nx_h ? nx_pairs : 5'd0;
  assign nx_pairs_m1  = nx_pairs - 5'd1;

  // The phase-1 pass of a dense tile reads the buffer that phase 0 read
  assign act_ok   = nx_h | bfull[nx_buf] | (tile_done & (tile_done_buf == nx_buf));
  assign start    = preloaded & act_ok & (~nx_drain | room8) & (~rn_active | rn_endnow);
  assign pl_start = ~pl_active & ~preloaded & nx_known & (~rn_active | rn_endnow);
  assign reserve8 = start & nx_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rn_active   <= 1'b0;
      rn_j        <= 5'd0;
      rn_s        <= 3'd0;
      rn_jlast    <= 5'd0;
      rn_lastpair <= 1'b0;
      rn_buf      <= 1'b0;
      rn_slot     <= 1'b0;
      rn_clear    <= 1'b0;
      rn_drain    <= 1'b0;
      rn_final    <= 1'b0;
      rn_lastpass <= 1'b0;
      wpa         <= 5'd0;
      nx_ptr      <= 2'd0;
      nx_tile     <= 16'd0;
      nx_h        <= 1'b0;
      nx_buf      <= 1'b0;
    end else if (start) begin
      rn_active   <= 1'b1;
      rn_j        <= 5'd0;
      rn_s        <= 3'd0;
      rn_jlast    <= nx_pairs_m1;
      rn_lastpair <= (nx_pairs_m1 == 5'd0);
      rn_buf      <= nx_buf;
      rn_slot     <= nx_slot;
      rn_clear    <= nx_clear;
      rn_drain    <= nx_drain;
      rn_final    <= nx_final;
      rn_lastpass <= nx_final & nx_last_tile;
      wpa         <= nx_pa0 + 5'd1;
      if (!nx_final) begin
        nx_h <= 1'b1;
      end else begin
        nx_h   <= 1'b0;
        nx_buf <= ~nx_buf;
        if (nx_last_tile) begin
          nx_tile <= 16'd0;
          nx_ptr  <= nx_ptr + 2'd1;
        end else begin
          nx_tile <= nx_tile + 16'd1;
        end
      end
    end else if (rn_active) begin
      if (rn_endnow)
        rn_active <= 1'b0;
      rn_s <= rn_s + 3'd1;
      if (rn_s == 3'd7) begin
        rn_j        <= rn_j + 5'd1;
        wpa         <= wpa + 5'd1;
        rn_lastpair <= (rn_j + 5'd1 == rn_jlast);
      end
    end
  end

  // Whether the next pass's tile is its layer's last, and whether it drains,
  // taken a cycle late: a pass starts at least eight cycles after the one
  // before it, and long after its layer was queued (its weights must be
  // loaded)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nx_last_tile <= 1'b0;
      nx_drain     <= 1'b0;
    end else begin
      nx_last_tile <= (nx_tile == q_tlast[nx_slot]);
      nx_drain     <= q_drain[nx_slot] & nx_final;
    end
  end

  // First pair of the next pass: in the last pair of the running pass if the
  // next pass is known at its start, else in eight cycles of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preloaded <= 1'b0;
      pl_active <= 1'b0;
      pl_cnt    <= 3'd0;
    end else begin
      if (start)
        preloaded <= 1'b0;
      else if (rn_active && rn_lastpair && rn_s == 3'd0)
        preloaded <= nx_known;
      else if (pl_active && pl_cnt == 3'd7)
        preloaded <= 1'b1;

      if (pl_start) begin
        pl_active <= 1'b1;
        pl_cnt    <= 3'd0;
      end else if (pl_active) begin
        if (pl_cnt == 3'd7)
          pl_active <= 1'b0;
        pl_cnt <= pl_cnt + 3'd1;
      end
    end
  end

  // Buffer states
  assign buf_avail[0] = ~bfill[0] & (~bfull[0] | (rn_active & ~rn_buf & rn_final & rn_lastpair & (rn_s >= 3'd6)));
  assign buf_avail[1] = ~bfill[1] & (~bfull[1] | (rn_active &  rn_buf & rn_final & rn_lastpair & (rn_s >= 3'd6)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bfill <= 2'b00;
      bfull <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (tile_open && tile_open_buf == b[0])
          bfill[b] <= 1'b1;
        else if (tile_done && tile_done_buf == b[0])
          bfill[b] <= 1'b0;

        if (tile_done && tile_done_buf == b[0])
          bfull[b] <= 1'b1;
        else if (rn_endnow && rn_final && rn_buf == b[0])
          bfull[b] <= 1'b0;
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
  logic       own_rd;
  logic       pre_rd;
  logic [2:0] w_slot;
  logic       w_used;

  assign own_rd = rn_active & ~rn_lastpair;
  assign pre_rd = rn_active & rn_lastpair & ((rn_s == 3'd0) ? nx_known : preloaded);
  assign w_slot = pl_active ? pl_cnt : rn_s;
  assign w_used = ({1'b0, w_slot} < 4'(SLOTS));

  assign a_rd_en   = rn_active;
  assign a_rd_buf  = rn_buf;
  assign a_rd_addr = {rn_j, rn_s};

  assign w_rd_en   = (own_rd | pre_rd | pl_active) & w_used;
  assign w_rd_set  = own_rd ? rn_slot : nx_slot;
  assign w_rd_addr = own_rd ? {wpa, rn_s} : {nx_pa0, w_slot};

  assign st_window_valid = rn_active;
  assign st_window_swap  = rn_active & (rn_s == 3'd0);
  assign st_accum_pixel  = rn_s;
  assign st_accum_clear  = rn_active & rn_clear & (rn_j == 5'd0);
  assign st_weight_valid = w_rd_en;
  assign st_weight_pe    = w_slot;

  // Drain reads: pixel 0 in the last cycle of the pass, pixels 1 to 7 after it
  logic       dr_active;
  logic [2:0] dr_pix;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_active <= 1'b0;
      dr_pix    <= 3'd0;
    end else if (rn_endnow && rn_drain) begin
      dr_active <= 1'b1;
      dr_pix    <= 3'd1;
    end else if (dr_active) begin
      if (dr_pix == 3'd7)
        dr_active <= 1'b0;
      dr_pix <= dr_pix + 3'd1;
    end
  end

  assign st_drain_valid = (rn_endnow & rn_drain) | dr_active;
  assign st_drain_pixel = dr_active ? dr_pix : 3'd0;

endmodule
