// Weight banks: sets A and B of four sram_256x128 each
//
// Port side. Weight beats are taken for the queued layers in queue order, one
// a cycle while a layer waits for weights (weight_layer_waiting). Beat n of a
// layer goes to bank n mod 4 at address n div 4 of the layer's set
// (weight_layer_set). The set of a queued layer is never in use by an earlier
// layer (the queue holds two layers and they alternate sets), and the
// sequencer reads only sets whose layer is loaded, so a write never waits.
//
// Write side. The stream register feeds a write register in the band, which
// writes the bank in the next cycle. weight_layer_loaded marks the cycle in
// which the layer's last beat is written.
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
  input  logic           held_valid,
  input  logic [87:0]    held_data,
  input  logic [11:0]    held_side,
  output logic           held_pop,

  // layer state from the sequencer
  input  logic           weight_layer_waiting,
  input  logic           weight_layer_set,
  input  logic [9:0]     weight_last_beat,
  output logic           weight_layer_closed,
  output logic           weight_layer_loaded,
  output logic           weight_loaded_set,

  // reads of the running pass and of the preload
  input  logic           read_enable,
  input  logic           read_set,
  input  logic [7:0]     read_addr,
  output logic [4*88-1:0] words
);

  // ---------------------------------------------------------------------------
  // Port side
  logic [9:0] port_beat;
  logic       beat_last;

  assign beat_last           = (port_beat == weight_last_beat);
  assign weight_layer_closed = fire & beat_last;
  // After a layer's last beat, wait one cycle for the sequencer's next layer
  assign allow     = weight_layer_waiting & ~weight_layer_closed;
  assign beat_side = {weight_layer_set, port_beat, beat_last};

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_beat <= 10'd0;
    else if (weight_layer_closed)
      port_beat <= 10'd0;
    else if (fire)
      port_beat <= port_beat + 10'd1;
  end

  // ---------------------------------------------------------------------------
  // Write register in the band
  logic        write_valid;
  logic        write_set;
  logic [1:0]  write_bank;
  logic [7:0]  write_addr;
  logic        write_last;
  logic [87:0] write_data;

  assign held_pop = held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= held_valid;
  end

  always_ff @(posedge clk) begin
    {write_set, write_addr, write_bank, write_last} <= held_side;
    write_data <= held_data;
  end

  assign weight_layer_loaded = write_valid & write_last;
  assign weight_loaded_set   = write_set;

  // ---------------------------------------------------------------------------
  // Banks and central read registers
  logic read_set_q;

  always_ff @(posedge clk)
    read_set_q <= read_set;

  for (genvar c = 0; c < 4; c++) begin : g_bank
    logic [127:0] read_data [2];
    logic [87:0]  word_q;

    for (genvar s = 0; s < 2; s++) begin : g_set
      logic bank_write;
      logic bank_read;

      assign bank_write = write_valid & (write_set == s[0]) & (write_bank == c[1:0]);
      assign bank_read  = read_enable & (read_set == s[0]);

      sram_256x128 u_sram (
        .clk   (clk),
        .ce    (bank_write | bank_read),
        .we    (bank_write),
        .addr  (bank_write ? write_addr : read_addr),
        .wdata ({40'd0, write_data}),
        .rdata (read_data[s])
      );
    end

    always_ff @(posedge clk)
      word_q <= read_set_q ? read_data[1][87:0] : read_data[0][87:0];

    assign words[88*c +: 88] = word_q;
  end

endmodule
