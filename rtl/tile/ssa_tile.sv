// Compute tile
module ssa_tile #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  window_valid,
  input  logic                  window_swap,
  input  logic [63:0]           window_data0,
  input  logic [63:0]           window_data1,
  input  logic [2:0]            accum_pixel,
  input  logic                  accum_clear,

  input  logic                  weight_valid,
  input  logic [2:0]            weight_pe,
  input  logic [43:0]           weight_block,

  input  logic                  drain_valid,
  input  logic [2:0]            drain_pixel,
  output logic [32*COLUMNS-1:0] drain_result,
  output logic                  drain_result_valid,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  localparam int PORTS = 4 * COLUMNS;

  // Refuse a column count outside 2 to 4
  if (COLUMNS < 2 || COLUMNS > 4) begin : g_columns_unsupported
    $error("ssa_tile: COLUMNS is %0d, outside the supported 2 to 4", COLUMNS);
  end

  logic                  row0_swap;
  logic                  row1_swap;
  logic [2*COLUMNS-1:0]  shadow_write;
  logic [5:1]            stage_valid;
  logic [2:0]            read_pixel;
  logic [7:0]            write_rows;
  logic                  write_clear;
  logic [2:1]            drain_stage;

  logic [8*PORTS-1:0]    row0_select;
  logic [8*PORTS-1:0]    row0_bytes;
  logic [8*PORTS-1:0]    row1_select;
  logic [8*PORTS-1:0]    row1_bytes;

  logic [40*COLUMNS-1:0] column_sum;
  logic [COLUMNS-1:0]    column_nan;
  logic [48*COLUMNS-1:0] drain_sum;
  logic [COLUMNS-1:0]    drain_nan;

  logic                  unused_test;

  tile_control #(.COLUMNS(COLUMNS)) u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .window_valid       (window_valid),
    .window_swap        (window_swap),
    .accum_pixel        (accum_pixel),
    .accum_clear        (accum_clear),
    .weight_valid       (weight_valid),
    .weight_pe          (weight_pe),
    .drain_valid        (drain_valid),
    .row0_swap          (row0_swap),
    .row1_swap          (row1_swap),
    .shadow_write       (shadow_write),
    .stage_valid        (stage_valid),
    .read_pixel         (read_pixel),
    .write_rows         (write_rows),
    .write_clear        (write_clear),
    .drain_stage        (drain_stage),
    .drain_result_valid (drain_result_valid)
  );

  // Write row 0's window at t and row 1's at t + 1
  window_rf #(.PORTS(PORTS)) u_window_row0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (window_valid),
    .write_data  (window_data0),
    .read_select (row0_select),
    .read_data   (row0_bytes)
  );

  window_rf #(.PORTS(PORTS)) u_window_row1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (stage_valid[1]),
    .write_data  (window_data1),
    .read_select (row1_select),
    .read_data   (row1_bytes)
  );

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [39:0] row0_sum;
    logic [39:0] row0_carry;
    logic        row0_nan;
    logic [39:0] row1_sum;
    logic [39:0] row1_carry;
    logic        row1_nan;

    // Multiply in row 0 at t + 1 and compress at t + 2
    pe #(.ADD_PARTIAL(1'b0)) u_pe_row0 (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .shadow_write     (shadow_write[column]),
      .weight_block     (weight_block),
      .swap             (row0_swap),
      .read_select      (row0_select[32*column +: 32]),
      .read_data        (row0_bytes[32*column +: 32]),
      .read_valid       (stage_valid[1]),
      .sum_valid        (stage_valid[2]),
      .partial_sum_in   (40'd0),
      .partial_carry_in (40'd0),
      .partial_nan_in   (1'b0),
      .partial_sum      (row0_sum),
      .partial_carry    (row0_carry),
      .partial_nan      (row0_nan)
    );

    // Multiply in row 1 at t + 2 and add row 0's partial sum at t + 3
    pe #(.ADD_PARTIAL(1'b1)) u_pe_row1 (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .shadow_write     (shadow_write[COLUMNS + column]),
      .weight_block     (weight_block),
      .swap             (row1_swap),
      .read_select      (row1_select[32*column +: 32]),
      .read_data        (row1_bytes[32*column +: 32]),
      .read_valid       (stage_valid[2]),
      .sum_valid        (stage_valid[3]),
      .partial_sum_in   (row0_sum),
      .partial_carry_in (row0_carry),
      .partial_nan_in   (row0_nan),
      .partial_sum      (row1_sum),
      .partial_carry    (row1_carry),
      .partial_nan      (row1_nan)
    );

    // Resolve the column sum at t + 4
    column_add u_column_add (
      .clk           (clk),
      .scan_en       (scan_en),
      .load          (stage_valid[4]),
      .partial_sum   (row1_sum),
      .partial_carry (row1_carry),
      .partial_nan   (row1_nan),
      .column_sum    (column_sum[40*column +: 40]),
      .column_nan    (column_nan[column])
    );

    // Convert the drained sum in d + 1 and d + 2
    fp32_convert u_convert (
      .clk          (clk),
      .scan_en      (scan_en),
      .convert_load (drain_stage[1]),
      .result_load  (drain_stage[2]),
      .sum          (drain_sum[48*column +: 48]),
      .nan          (drain_nan[column]),
      .result       (drain_result[32*column +: 32])
    );
  end

  // Read the entry at t + 5 and write it back at t + 6
  accum_rf #(.COLUMNS(COLUMNS)) u_accum (
    .clk         (clk),
    .scan_en     (scan_en),
    .read_valid  (stage_valid[5]),
    .read_pixel  (read_pixel),
    .column_sum  (column_sum),
    .column_nan  (column_nan),
    .write_rows  (write_rows),
    .write_clear (write_clear),
    .drain_valid (drain_valid),
    .drain_pixel (drain_pixel),
    .drain_sum   (drain_sum),
    .drain_nan   (drain_nan)
  );

  // Leave the scan chains to layout, which stitches them
  assign scan_out = 2'b00;
  assign unused_test = ^{test_mode, scan_in};

endmodule
