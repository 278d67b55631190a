// Weight banks: sets A and B of four sram_256x128 each
//
// Port side. Weight beats are taken for the queued layers in queue order, one
// a cycle while a layer waits for weights (wq_avail). Beat n of a layer goes
// to bank n mod 4 at address n div 4 of the layer's set (wq_set). The set of a
// queued layer is never in use by an earlier layer (the queue holds two layers
// and they alternate sets), and the sequencer reads only sets whose layer is
// loaded, so a write never waits.
//
// Write side. The stream register feeds a write register in the band, which
// writes the bank in the next cycle. wl_loaded marks the cycle in which the
// layer's last beat is written.
//
// Read side. The sequencer reads all four banks of one set in a cycle. The
// words read in cycle S are in the central registers at the banks in cycle
// S + 2: 88 bits a bank, bits 43:0 for tile c and 87:44 for tile c + 4.
module weight_banks (
  input  logic           clk,
  input  logic           rst_n,

  // stream register
  input  logic           fire,
  output logic           allow,
  output logic [11:0]    beat_side,
  input  logic           h_valid,
  input  logic [87:0]    h_data,
  input  logic [11:0]    h_side,
  output logic           h_pop,

  // layer state from the sequencer
  input  logic           wq_avail,
  input  logic           wq_set,
  input  logic [9:0]     wq_last,
  output logic           wl_closed,
  output logic           wl_loaded,
  output logic           wl_loaded_set,

  // reads of the running pass and of the preload
  input  logic           rd_en,
  input  logic           rd_set,
  input  logic [7:0]     rd_addr,
  output logic [4*88-1:0] words
);

  // ---------------------------------------------------------------------------
  // Port side
  logic [9:0] wp_cnt;
  logic       beat_last;

  assign beat_last = (wp_cnt == wq_last);
  assign wl_closed = fire & beat_last;
  // After a layer's last beat, wait one cycle for the sequencer's next layer
  assign allow     = wq_avail & ~wl_closed;
  assign beat_side = {wq_set, wp_cnt, beat_last};

  always_ff @(posedge clk) begin
    if (!rst_n)
      wp_cnt <= 10'd0;
    else if (wl_closed)
      wp_cnt <= 10'd0;
    else if (fire)
      wp_cnt <= wp_cnt + 10'd1;
  end

  // ---------------------------------------------------------------------------
  // Write register in the band
  logic        ww_valid;
  logic        ww_set;
  logic [1:0]  ww_bank;
  logic [7:0]  ww_addr;
  logic        ww_last;
  logic [87:0] ww_data;

  assign h_pop = h_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ww_valid <= 1'b0;
    else
      ww_valid <= h_valid;
  end

  always_ff @(posedge clk) begin
    {ww_set, ww_addr, ww_bank, ww_last} <= h_side;
    ww_data <= h_data;
  end

  assign wl_loaded     = ww_valid & ww_last;
  assign wl_loaded_set = ww_set;

  // ---------------------------------------------------------------------------
  // Banks and central read registers
  logic rd_set_q;

  always_ff @(posedge clk)
    rd_set_q <= rd_set;

  for (genvar c = 0; c < 4; c++) begin : g_bank
    logic [127:0] rdata [2];
    logic [87:0]  word_q;

    for (genvar s = 0; s < 2; s++) begin : g_set
      logic wr;
      logic rd;

      assign wr = ww_valid & (ww_set == s[0]) & (ww_bank == c[1:0]);
      assign rd = rd_en & (rd_set == s[0]);

      sram_256x128 u_sram (
        .clk   (clk),
        .ce    (wr | rd),
        .we    (wr),
        .addr  (wr ? ww_addr : rd_addr),
        .wdata ({40'd0, ww_data}),
        .rdata (rdata[s])
      );
    end

    always_ff @(posedge clk)
      word_q <= rd_set_q ? rdata[1][87:0] : rdata[0][87:0];

    assign words[88*c +: 88] = word_q;
  end

endmodule
