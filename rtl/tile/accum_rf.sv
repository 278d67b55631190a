// Accumulator register file
module accum_rf #(
  parameter int COLUMNS = 4
) (
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 read_valid,
  input  logic [2:0]           read_pixel,
  input  logic [40*COLUMNS-1:0] column_sum,
  input  logic [COLUMNS-1:0]   column_nan,

  input  logic [7:0]           write_rows,
  input  logic                 write_clear,

  input  logic                 drain_valid,
  input  logic [2:0]           drain_pixel,
  output logic [48*COLUMNS-1:0] drain_sum,
  output logic [COLUMNS-1:0]   drain_nan
);

  localparam logic [47:0] MOST_POSITIVE = {1'b0, {47{1'b1}}};
  localparam logic [47:0] MOST_NEGATIVE = {1'b1, {47{1'b0}}};

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic            read_clock;
    logic            drain_clock;
    logic [7:0][48:0] entries;

    logic [47:0]     entry_sum_q;
    logic            entry_nan_q;
    logic [39:0]     addend_q;
    logic            addend_nan_q;

    logic [48:0]     total;
    logic [47:0]     write_sum;
    logic            write_nan;

    logic [47:0]     drain_sum_q;
    logic            drain_nan_q;

    // Read the entry and take the column sum along
    clock_gate u_gate_read (
      .clk         (clk),
      .enable      (read_valid),
      .test_enable (scan_en),
      .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock) begin
      entry_sum_q <= entries[read_pixel][47:0];
      entry_nan_q <= entries[read_pixel][48];
      addend_q <= column_sum[40*column +: 40];
      addend_nan_q <= column_nan[column];
    end

    // Add and saturate, or replace the entry on a clear
    assign total = {entry_sum_q[47], entry_sum_q} + {{9{addend_q[39]}}, addend_q};

    always_comb begin
      if (write_clear) begin
        write_sum = {{8{addend_q[39]}}, addend_q};
      end else if (total[48] != total[47]) begin
        write_sum = total[48] ? MOST_NEGATIVE : MOST_POSITIVE;
      end else begin
        write_sum = total[47:0];
      end
    end

    assign write_nan = addend_nan_q || (entry_nan_q && !write_clear);

    // Clock each entry only when its pixel is written
    for (genvar pixel = 0; pixel < 8; pixel++) begin : g_pixel
      logic        entry_clock;
      logic [47:0] sum_q;
      logic        nan_q;

      clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (write_rows[pixel]),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        sum_q <= write_sum;
        nan_q <= write_nan;
      end

      assign entries[pixel] = {nan_q, sum_q};
    end

    // Read the drained pixel as it stands at the start of the cycle
    clock_gate u_gate_drain (
      .clk         (clk),
      .enable      (drain_valid),
      .test_enable (scan_en),
      .gated_clock (drain_clock)
    );

    always_ff @(posedge drain_clock) begin
      drain_sum_q <= entries[drain_pixel][47:0];
      drain_nan_q <= entries[drain_pixel][48];
    end

    assign drain_sum[48*column +: 48] = drain_sum_q;
    assign drain_nan[column] = drain_nan_q;
  end

endmodule
