// Tile control
module tile_control #(
  parameter int COLUMNS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 window_valid,
  input  logic                 window_swap,
  input  logic [2:0]           accum_pixel,
  input  logic                 accum_clear,
  input  logic                 weight_valid,
  input  logic [2:0]           weight_pe,
  input  logic                 drain_valid,

  output logic                 row0_swap,
  output logic                 row1_swap,
  output logic [2*COLUMNS-1:0] shadow_write,
  output logic [5:1]           stage_valid,
  output logic [2:0]           read_pixel,
  output logic [7:0]           write_rows,
  output logic                 write_clear,
  output logic [2:1]           drain_stage,
  output logic                 drain_result_valid
);

  logic             swap_q;
  logic [5:1]       stage_valid_q;
  logic [5:1][2:0]  pixel_q;
  logic [5:1]       clear_q;
  logic [7:0]       write_rows_q;
  logic             write_clear_q;
  logic [2:1]       drain_q;
  logic             drain_result_valid_q;

  // Decode the shadow block writes
  always_comb begin
    for (int slot = 0; slot < 2 * COLUMNS; slot++) begin
      shadow_write[slot] = weight_valid && weight_pe == 3'(slot);
    end
  end

  // Swap row 0 with the write, row 1 a cycle later
  assign row0_swap = window_valid && window_swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_q <= 1'b0;
    end else begin
      swap_q <= row0_swap;
    end
  end

  assign row1_swap = swap_q;

  // Carry the valid strobe, pixel and clear down the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      pixel_q <= '0;
      clear_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[4:1], window_valid};
      pixel_q <= {pixel_q[4:1], accum_pixel};
      clear_q <= {clear_q[4:1], accum_clear};
    end
  end

  assign stage_valid = stage_valid_q;
  assign read_pixel = pixel_q[5];

  // Decode the accumulator row written in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_rows_q <= '0;
      write_clear_q <= 1'b0;
    end else begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        write_rows_q[pixel] <= stage_valid_q[5] && pixel_q[5] == 3'(pixel);
      end
      write_clear_q <= clear_q[5];
    end
  end

  assign write_rows = write_rows_q;
  assign write_clear = write_clear_q;

  // Time the drain conversion stages and the result strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= '0;
      drain_result_valid_q <= 1'b0;
    end else begin
      drain_q <= {drain_q[1], drain_valid};
      drain_result_valid_q <= drain_q[2];
    end
  end

  assign drain_stage = drain_q;
  assign drain_result_valid = drain_result_valid_q;

endmodule
