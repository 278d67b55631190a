// Activation feeder: fills one activation buffer and reads the other
//
// Port side. Activation tiles are taken in the order of the queued layers,
// tile k into buffer k mod 2. A tile is opened when the sequencer says that a
// layer waits for tiles (activation_layer_waiting) and that the tile's buffer
// can take words from the next cycle on (buffer_available); the sequencer
// counts the opened tiles. A beat is then taken at most every other cycle, and
// the tile closes with its K/4-th beat.
//
// Write side. A beat taken at edge n is written as word 2b in cycle n + 1 and
// word 2b + 1 in cycle n + 2, straight from the stream register. tile_done
// marks the cycle of a tile's last word, in which the sequencer may decide to
// start the pass that reads it in the next cycle.
//
// Read side. The sequencer reads one word a cycle. The word read in cycle S is
// in the central register in cycle S + 2 (row 0 block, activation_data0) and
// its upper half in the row-1 skew register in cycle S + 3 (activation_data1).
module activation_feeder (
  input  logic         clk,
  input  logic         rst_n,

  // stream register
  input  logic         fire,
  output logic         allow,
  output logic [8:0]   beat_side,
  input  logic         held_valid,
  input  logic [255:0] held_data,
  input  logic [8:0]   held_side,
  output logic         held_pop,

  // layer and buffer state from the sequencer
  input  logic         activation_layer_waiting,
  input  logic [4:0]   activation_layer_pairs,  // pairs modulo 32: 32 is 0
  input  logic [1:0]   buffer_available,
  output logic         tile_open,
  output logic         tile_open_buffer,
  output logic         tile_done,
  output logic         tile_done_buffer,

  // reads of the running pass
  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [7:0]   read_addr,
  output logic [63:0]  activation_data0,
  output logic [63:0]  activation_data1
);

  // ---------------------------------------------------------------------------
  // Port side: which tile and beat the next beat is
  logic       port_open;
  logic       port_buffer;
  logic [6:0] port_beat;
  logic [6:0] port_last_beat;
  logic       beat_last;
  logic       open_now;
  logic       close_now;
  logic [6:0] layer_last_beat;

  assign beat_last = (port_beat == port_last_beat);
  assign close_now = fire & beat_last;
  assign open_now  = ~port_open & activation_layer_waiting & buffer_available[port_buffer];
  // One beat at most every other cycle: never ready in the cycle after a take
  // (which also covers the cycle after a tile's last beat)
  assign allow     = (open_now | port_open) & ~fire;
  // K/4 - 1 beats: 4 x pairs - 1, with pairs = 32 giving 127
  assign layer_last_beat = {activation_layer_pairs, 2'b00} - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open      <= 1'b0;
      port_buffer    <= 1'b0;
      port_beat      <= 7'd0;
      port_last_beat <= 7'd0;
    end else begin
      if (open_now) begin
        port_open      <= 1'b1;
        port_beat      <= 7'd0;
        port_last_beat <= layer_last_beat;
      end else if (close_now) begin
        port_open   <= 1'b0;
        port_buffer <= ~port_buffer;
      end else if (fire) begin
        port_beat <= port_beat + 7'd1;
      end
    end
  end

  assign tile_open        = open_now;
  assign tile_open_buffer = port_buffer;
  assign beat_side        = {port_beat, port_buffer, beat_last};

  // ---------------------------------------------------------------------------
  // Write side: two words a beat
  logic         write_phase;
  logic [6:0]   write_beat;
  logic         write_buffer;
  logic         write_last;
  logic [7:0]   write_addr;
  logic [127:0] write_word;

  assign {write_beat, write_buffer, write_last} = held_side;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_phase <= 1'b0;
    else if (fire)
      write_phase <= 1'b0;
    else if (held_valid)
      write_phase <= ~write_phase;
  end

  assign held_pop         = held_valid & write_phase;
  assign write_addr       = {write_beat, write_phase};
  assign write_word       = write_phase ? held_data[255:128] : held_data[127:0];
  assign tile_done        = held_valid & write_phase & write_last;
  assign tile_done_buffer = write_buffer;

  // ---------------------------------------------------------------------------
  // The two buffers
  logic [127:0] read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic buffer_write;
    logic buffer_read;

    assign buffer_write = held_valid & (write_buffer == b[0]);
    assign buffer_read  = read_enable & (read_buffer == b[0]);

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (buffer_write | buffer_read),
      .we    (buffer_write),
      .addr  (buffer_write ? write_addr : read_addr),
      .wdata (write_word),
      .rdata (read_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read side: central register at the buffers and the row-1 skew register
  logic         read_select_q;
  logic [127:0] central_q;
  logic [63:0]  skew_q;

  always_ff @(posedge clk) begin
    read_select_q <= read_buffer;
    central_q     <= read_select_q ? read_data[1] : read_data[0];
    skew_q        <= central_q[127:64];
  end

  assign activation_data0 = central_q[63:0];
  assign activation_data1 = skew_q;

endmodule
