// Activation feeder: fills one activation buffer and reads the other
//
// Port side. Activation tiles are taken in the order of the queued layers,
// tile k into buffer k mod 2. A tile is opened when the sequencer says that a
// layer waits for tiles (af_avail) and that the tile's buffer can take words
// from the next cycle on (buf_avail); the sequencer counts the opened tiles.
// A beat is then taken at most every other cycle, and the tile closes with its
// K/4-th beat.
//
// Write side. A beat taken at edge n is written as word 2b in cycle n + 1 and
// word 2b + 1 in cycle n + 2, straight from the stream register. tile_done
// marks the cycle of a tile's last word, in which the sequencer may decide to
// start the pass that reads it in the next cycle.
//
// Read side. The sequencer reads one word a cycle. The word read in cycle S is
// in the central register in cycle S + 2 (row 0 block, act_d0) and its upper
// half in the row-1 skew register in cycle S + 3 (act_d1).
module activation_feeder (
  input  logic         clk,
  input  logic         rst_n,

  // stream register
  input  logic         fire,
  output logic         allow,
  output logic [8:0]   beat_side,
  input  logic         h_valid,
  input  logic [255:0] h_data,
  input  logic [8:0]   h_side,
  output logic         h_pop,

  // layer and buffer state from the sequencer
  input  logic         af_avail,
  input  logic [4:0]   af_pairs,       // pairs modulo 32: 32 is 0
  input  logic [1:0]   buf_avail,
  output logic         tile_open,
  output logic         tile_open_buf,
  output logic         tile_done,
  output logic         tile_done_buf,

  // reads of the running pass
  input  logic         rd_en,
  input  logic         rd_buf,
  input  logic [7:0]   rd_addr,
  output logic [63:0]  act_d0,
  output logic [63:0]  act_d1
);

  // ---------------------------------------------------------------------------
  // Port side: which tile and beat the next beat is
  logic       pt_open;
  logic       pt_buf;
  logic [6:0] pt_beat;
  logic [6:0] pt_last_beat;
  logic       beat_last;
  logic       open_now;
  logic       close_now;
  logic [6:0] beats_m1;

  assign beat_last = (pt_beat == pt_last_beat);
  assign close_now = fire & beat_last;
  assign open_now  = ~pt_open & af_avail & buf_avail[pt_buf];
  // One beat at most every other cycle: never ready in the cycle after a take
  // (which also covers the cycle after a tile's last beat)
  assign allow     = (open_now | pt_open) & ~fire;
  // K/4 - 1 beats: 4 x pairs - 1, with pairs = 32 giving 127
  assign beats_m1  = {af_pairs, 2'b00} - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_open      <= 1'b0;
      pt_buf       <= 1'b0;
      pt_beat      <= 7'd0;
      pt_last_beat <= 7'd0;
    end else begin
      if (open_now) begin
        pt_open      <= 1'b1;
        pt_beat      <= 7'd0;
        pt_last_beat <= beats_m1;
      end else if (close_now) begin
        pt_open <= 1'b0;
        pt_buf  <= ~pt_buf;
      end else if (fire) begin
        pt_beat <= pt_beat + 7'd1;
      end
    end
  end

  assign tile_open     = open_now;
  assign tile_open_buf = pt_buf;
  assign beat_side     = {pt_beat, pt_buf, beat_last};

  // ---------------------------------------------------------------------------
  // Write side: two words a beat
  logic         wr_phase;
  logic [6:0]   wr_beat;
  logic         wr_buf;
  logic         wr_last;
  logic [7:0]   wr_addr;
  logic [127:0] wr_word;

  assign {wr_beat, wr_buf, wr_last} = h_side;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_phase <= 1'b0;
    else if (fire)
      wr_phase <= 1'b0;
    else if (h_valid)
      wr_phase <= ~wr_phase;
  end

  assign h_pop         = h_valid & wr_phase;
  assign wr_addr       = {wr_beat, wr_phase};
  assign wr_word       = wr_phase ? h_data[255:128] : h_data[127:0];
  assign tile_done     = h_valid & wr_phase & wr_last;
  assign tile_done_buf = wr_buf;

  // ---------------------------------------------------------------------------
  // The two buffers
  logic [127:0] rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_buf
    logic wr_b;
    logic rd_b;

    assign wr_b = h_valid & (wr_buf == b[0]);
    assign rd_b = rd_en & (rd_buf == b[0]);

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (wr_b | rd_b),
      .we    (wr_b),
      .addr  (wr_b ? wr_addr : rd_addr),
      .wdata (wr_word),
      .rdata (rdata[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read side: central register at the buffers and the row-1 skew register
  logic         rd_sel_q;
  logic [127:0] central_q;
  logic [63:0]  skew_q;

  always_ff @(posedge clk) begin
    rd_sel_q  <= rd_buf;
    central_q <= rd_sel_q ? rdata[1] : rdata[0];
    skew_q    <= central_q[127:64];
  end

  assign act_d0 = central_q[63:0];
  assign act_d1 = skew_q;

endmodule
