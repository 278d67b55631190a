// Output staging: four sram_64x256, one 1,024-bit row a pixel, 64 rows
//
// Write side. A drain row is written in the cycle it leaves the central
// gather register, into all four macros at the write row; the drain write
// wins over readout. The sequencer reserves eight rows when it starts a
// draining pass (reserve8), and starts one only while room8 says that eight
// rows are free.
//
// Readout. Rows are read in order as 2 x COLUMNS beats of 128 bits: beat q of
// a row is half q mod 2 of staging macro q div 2 (output channels 4q to
// 4q + 3). A beat is read only when stream_out will have room for it whatever
// result_ready does: beats in stream_out plus the one in flight stay below
// its three entries. The beat read in cycle X is selected from the macro's
// output in cycle X + 1 (beat_valid, beat_data) and enters stream_out at the
// end of that cycle. A row is free again when its last beat is read.
module output_staging #(
  parameter int COLUMNS = 4
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          row_valid,
  input  logic [1023:0] row_data,

  input  logic          reserve8,
  output logic          room8,

  input  logic [1:0]    out_count,
  output logic          beat_valid,
  output logic [127:0]  beat_data
);

  localparam int BEATS = 2 * COLUMNS;

  // Rows written and rows read, modulo 128: the staging row is the count
  // modulo 64, and a row is waiting while the counts differ
  logic [6:0] write_count;
  logic [6:0] read_count;
  logic [5:0] write_row;
  logic [5:0] read_row;
  logic [2:0] read_beat;
  logic [6:0] reserved;
  logic       read_enable;
  logic       row_end;
  logic       row_end_q;
  logic       inflight;
  logic [2:0] beat_select_q;

  assign write_row   = write_count[5:0];
  assign read_row    = read_count[5:0];
  assign read_enable = (write_count != read_count) & ~row_valid & ({1'b0, out_count} + {2'b00, inflight} < 3'd3);
  assign row_end     = read_enable & (read_beat == 3'(BEATS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 7'd0;
      read_count  <= 7'd0;
      read_beat   <= 3'd0;
      reserved    <= 7'd0;
      room8       <= 1'b0;
      row_end_q   <= 1'b0;
      inflight    <= 1'b0;
    end else begin
      if (row_valid)
        write_count <= write_count + 7'd1;
      if (read_enable) begin
        if (row_end) begin
          read_beat  <= 3'd0;
          read_count <= read_count + 7'd1;
        end else begin
          read_beat <= read_beat + 3'd1;
        end
      end
      // A row read out frees its reservation a cycle later
      row_end_q <= row_end;
      reserved  <= reserved + (reserve8 ? 7'd8 : 7'd0) - (row_end_q ? 7'd1 : 7'd0);
      // Taken a cycle late: passes start at least eight cycles apart
      room8     <= (reserved <= 7'd56);
      inflight  <= read_enable;
    end
  end

  always_ff @(posedge clk)
    beat_select_q <= read_beat;

  logic [255:0] read_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic macro_read;

    assign macro_read = read_enable & (read_beat[2:1] == m[1:0]);

    sram_64x256 u_sram (
      .clk   (clk),
      .ce    (row_valid | macro_read),
      .we    (row_valid),
      .addr  (row_valid ? write_row : read_row),
      .wdata (row_data[256*m +: 256]),
      .rdata (read_data[m])
    );
  end

  logic [255:0] selected_word;

  assign selected_word = read_data[beat_select_q[2:1]];
  assign beat_valid    = inflight;
  assign beat_data     = beat_select_q[0] ? selected_word[255:128] : selected_word[127:0];

endmodule
