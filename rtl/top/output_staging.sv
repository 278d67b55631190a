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
  logic [6:0] wr_cnt;
  logic [6:0] rd_cnt;
  logic [5:0] wr_row;
  logic [5:0] rd_row;
  logic [2:0] rd_beat;
  logic [6:0] reserved;
  logic       rd_go;
  logic       row_end;
  logic       row_end_q;
  logic       inflight;
  logic [2:0] sel_q;

  assign wr_row  = wr_cnt[5:0];
  assign rd_row  = rd_cnt[5:0];
  assign rd_go   = (wr_cnt != rd_cnt) & ~row_valid & ({1'b0, out_count} + {2'b00, inflight} < 3'd3);
  assign row_end = rd_go & (rd_beat == 3'(BEATS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_cnt    <= 7'd0;
      rd_cnt    <= 7'd0;
      rd_beat   <= 3'd0;
      reserved  <= 7'd0;
      room8     <= 1'b0;
      row_end_q <= 1'b0;
      inflight  <= 1'b0;
    end else begin
      if (row_valid)
        wr_cnt <= wr_cnt + 7'd1;
      if (rd_go) begin
        if (row_end) begin
          rd_beat <= 3'd0;
          rd_cnt  <= rd_cnt + 7'd1;
        end else begin
          rd_beat <= rd_beat + 3'd1;
        end
      end
      // A row read out frees its reservation a cycle later
      row_end_q <= row_end;
      reserved  <= reserved + (reserve8 ? 7'd8 : 7'd0) - (row_end_q ? 7'd1 : 7'd0);
      // Taken a cycle late: passes start at least eight cycles apart
      room8     <= (reserved <= 7'd56);
      inflight  <= rd_go;
    end
  end

  always_ff @(posedge clk)
    sel_q <= rd_beat;

  logic [255:0] rdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic rd_m;

    assign rd_m = rd_go & (rd_beat[2:1] == m[1:0]);

    sram_64x256 u_sram (
      .clk   (clk),
      .ce    (row_valid | rd_m),
      .we    (row_valid),
      .addr  (row_valid ? wr_row : rd_row),
      .wdata (row_data[256*m +: 256]),
      .rdata (rdata[m])
    );
  end

  logic [255:0] word_sel;

  assign word_sel   = rdata[sel_q[2:1]];
  assign beat_valid = inflight;
  assign beat_data  = sel_q[0] ? word_sel[255:128] : word_sel[127:0];

endmodule
