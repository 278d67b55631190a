// Wragby-SSA tile testbench
module ssa_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ssa_ref_pkg::*;

  localparam int COLUMNS = 4;
  localparam int SLOTS = 2 * COLUMNS;
  localparam int PIXELS = 8;
  localparam int MAX_CYCLES = 40000;
  localparam int ERROR_PRINTS = 20;

  // clock
  real period_ns = 0.714;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ports
  logic rst_n = 1'b0;
  logic window_valid = 1'b0;
  logic window_swap = 1'b0;
  logic [63:0] window_data0 = '0;
  logic [63:0] window_data1 = '0;
  logic [2:0] accum_pixel = '0;
  logic accum_clear = 1'b0;
  logic weight_valid = 1'b0;
  logic [2:0] weight_pe = '0;
  logic [43:0] weight_block = '0;
  logic drain_valid = 1'b0;
  logic [2:0] drain_pixel = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] scan_in = '0;
  wire [32*COLUMNS-1:0] drain_result;
  wire drain_result_valid;
  wire [1:0] scan_out;

  ssa_tile dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .window_valid       (window_valid),
    .window_swap        (window_swap),
    .window_data0       (window_data0),
    .window_data1       (window_data1),
    .accum_pixel        (accum_pixel),
    .accum_clear        (accum_clear),
    .weight_valid       (weight_valid),
    .weight_pe          (weight_pe),
    .weight_block       (weight_block),
    .drain_valid        (drain_valid),
    .drain_pixel        (drain_pixel),
    .drain_result       (drain_result),
    .drain_result_valid (drain_result_valid),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // results
  int error_count = 0;
  int check_count = 0;
  string test_name = "random";
  int seed = 1;
  logic [63:0] random_state;

  // reproducible random numbers, equal in every simulator
  function automatic int unsigned draw(input int unsigned range);
    random_state = next_state(random_state);
    return (range == 0) ? 0 : int'(random_state[47:16] % range);
  endfunction

  function automatic logic [63:0] draw_word();
    logic [63:0] value;
    random_state = next_state(random_state);
    value[31:0] = random_state[47:16];
    random_state = next_state(random_state);
    value[63:32] = random_state[47:16];
    return value;
  endfunction

  function automatic logic [7:0] draw_code(input int zero_percent, input int nan_permille);
    logic [7:0] code;
    if (draw(1000) < nan_permille) return draw(2) != 0 ? 8'hFF : 8'h7F;
    if (draw(100) < zero_percent) return draw(2) != 0 ? 8'h80 : 8'h00;
    do code = 8'(draw(256)); while (fp8_is_nan(code));
    return code;
  endfunction

  function automatic logic [43:0] draw_block(input int zero_percent, input int nan_permille);
    logic [31:0] values;
    logic [11:0] offsets;
    for (int index = 0; index < 4; index++) begin
      values[8*index +: 8] = draw_code(zero_percent, nan_permille);
      offsets[3*index +: 3] = 3'(draw(8));
    end
    return make_block(values, offsets);
  endfunction

  // report a mismatch, the run fails at its end
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINTS) $display("ERROR %s", message);
  endfunction

  // stimulus plan, one entry a cycle
  bit plan_window_valid[MAX_CYCLES];
  bit plan_window_swap[MAX_CYCLES];
  logic [63:0] plan_window_data0[MAX_CYCLES];
  logic [63:0] plan_window_data1[MAX_CYCLES];
  logic [2:0] plan_accum_pixel[MAX_CYCLES];
  bit plan_accum_clear[MAX_CYCLES];
  bit plan_weight_valid[MAX_CYCLES];
  logic [2:0] plan_weight_pe[MAX_CYCLES];
  logic [43:0] plan_weight_block[MAX_CYCLES];
  bit plan_drain_valid[MAX_CYCLES];
  logic [2:0] plan_drain_pixel[MAX_CYCLES];
  bit plan_reset[MAX_CYCLES];
  logic [COLUMNS-1:0] plan_expect_mask[MAX_CYCLES];
  logic [32*COLUMNS-1:0] plan_expect_value[MAX_CYCLES];
  int plan_length = 0;
  int last_pixel_write[PIXELS];

  function automatic void plan_clear();
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      plan_window_valid[cycle] = 0;
      plan_window_swap[cycle] = draw(2) != 0;
      plan_window_data0[cycle] = draw_word();
      plan_window_data1[cycle] = draw_word();
      plan_accum_pixel[cycle] = 3'(draw(8));
      plan_accum_clear[cycle] = draw(2) != 0;
      plan_weight_valid[cycle] = 0;
      plan_weight_pe[cycle] = 3'(draw(8));
      plan_weight_block[cycle] = 44'(draw_word());
      plan_drain_valid[cycle] = 0;
      plan_drain_pixel[cycle] = 3'(draw(8));
      plan_reset[cycle] = 0;
      plan_expect_mask[cycle] = '0;
      plan_expect_value[cycle] = '0;
    end
    plan_length = 0;
    for (int pixel = 0; pixel < PIXELS; pixel++) last_pixel_write[pixel] = -100;
  endfunction

  function automatic void plan_extend(input int cycle);
    if (cycle >= MAX_CYCLES) $fatal(1, "plan longer than %0d cycles", MAX_CYCLES);
    if (cycle + 1 > plan_length) plan_length = cycle + 1;
  endfunction

  // plan a window write, row 1 data one cycle later
  function automatic void plan_window(input int cycle, input logic [63:0] data0, input logic [63:0] data1,
                                      input int pixel, input bit clear, input bit swap);
    if (plan_window_valid[cycle]) $fatal(1, "two window writes planned in cycle %0d", cycle);
    plan_extend(cycle + 1);
    plan_window_valid[cycle] = 1;
    plan_window_swap[cycle] = swap;
    plan_window_data0[cycle] = data0;
    plan_window_data1[cycle + 1] = data1;
    plan_accum_pixel[cycle] = 3'(pixel);
    plan_accum_clear[cycle] = clear;
    last_pixel_write[pixel] = cycle;
  endfunction

  function automatic void plan_weight(input int cycle, input int slot, input logic [43:0] block);
    if (plan_weight_valid[cycle]) $fatal(1, "two weight writes planned in cycle %0d", cycle);
    plan_extend(cycle);
    plan_weight_valid[cycle] = 1;
    plan_weight_pe[cycle] = 3'(slot);
    plan_weight_block[cycle] = block;
  endfunction

  function automatic void plan_drain(input int cycle, input int pixel);
    if (plan_drain_valid[cycle]) $fatal(1, "two drains planned in cycle %0d", cycle);
    if (plan_reset[cycle]) $fatal(1, "drain planned in reset cycle %0d", cycle);
    plan_extend(cycle + 3);
    plan_drain_valid[cycle] = 1;
    plan_drain_pixel[cycle] = 3'(pixel);
  endfunction

  // plan rst_n low in one cycle, with no write or drain in it
  function automatic void plan_reset_cycle(input int cycle);
    if (plan_window_valid[cycle] || plan_weight_valid[cycle] || plan_drain_valid[cycle])
      $fatal(1, "a write or drain planned in reset cycle %0d", cycle);
    plan_extend(cycle);
    plan_reset[cycle] = 1;
  endfunction

  // plan a drain whose columns must equal fixed values as well as the model
  function automatic void plan_drain_expect(input int cycle, input int pixel, input logic [31:0] value);
    plan_drain(cycle, pixel);
    plan_expect_mask[cycle] = '1;
    plan_expect_value[cycle] = {COLUMNS{value}};
  endfunction

  function automatic void plan_drain_expect_column(input int cycle, input int column, input logic [31:0] value);
    plan_expect_mask[cycle][column] = 1'b1;
    plan_expect_value[cycle][32*column +: 32] = value;
  endfunction

  // tile model, stepped on the sampled inputs of every cycle
  logic [43:0] model_shadow[SLOTS];
  logic [43:0] model_active[SLOTS];
  bit model_shadow_known[SLOTS];
  bit model_active_known[SLOTS];
  longint model_sum[PIXELS][COLUMNS];
  bit model_nan[PIXELS][COLUMNS];
  bit model_known[PIXELS][COLUMNS];

  bit previous_write;
  bit previous_swap;
  int previous_pixel;
  bit previous_clear;
  longint previous_row0[COLUMNS];
  bit previous_row0_nan[COLUMNS];
  bit previous_row0_known[COLUMNS];

  bit pending_valid[16];
  int pending_cycle[16];
  int pending_pixel[16];
  bit pending_clear[16];
  longint pending_sum[16][COLUMNS];
  bit pending_nan[16][COLUMNS];
  bit pending_known[16][COLUMNS];

  bit stage_valid[1:3];
  logic [32*COLUMNS-1:0] stage_value[1:3];
  logic [COLUMNS-1:0] stage_known[1:3];
  logic [COLUMNS-1:0] stage_mask[1:3];
  logic [32*COLUMNS-1:0] stage_constant[1:3];
  int stage_cycle[1:3];

  logic [32*COLUMNS-1:0] held_value;
  logic [COLUMNS-1:0] held_known;
  int model_cycle = 0;
  int plan_cycle = -1;
  int reset_edges = 0;
  int drain_checks = 0;

  function automatic void model_reset();
    for (int slot = 0; slot < SLOTS; slot++) begin
      model_shadow_known[slot] = 0;
      model_active_known[slot] = 0;
    end
    for (int pixel = 0; pixel < PIXELS; pixel++)
      for (int column = 0; column < COLUMNS; column++) model_known[pixel][column] = 0;
    for (int index = 0; index < 16; index++) pending_valid[index] = 0;
    for (int stage = 1; stage <= 3; stage++) stage_valid[stage] = 0;
    previous_write = 0;
    held_known = '0;
  endfunction

  // compare the outputs of this cycle
  task automatic model_check();
    logic [31:0] got, expected;
    if (drain_result_valid !== stage_valid[3]) begin
      fail($sformatf("cycle %0d: drain_result_valid is %b, expected %b%s", plan_cycle, drain_result_valid,
                     stage_valid[3], stage_valid[3] ? $sformatf(" for the drain of cycle %0d", stage_cycle[3]) : ""));
      return;
    end
    if (stage_valid[3]) begin
      drain_checks++;
      for (int column = 0; column < COLUMNS; column++) begin
        got = drain_result[32*column +: 32];
        expected = stage_value[3][32*column +: 32];
        if (stage_mask[3][column] && stage_known[3][column] && stage_constant[3][32*column +: 32] !== expected)
          fail($sformatf("bench: model gives %h where the test expects %h (drain of cycle %0d, column %0d)",
                         expected, stage_constant[3][32*column +: 32], stage_cycle[3], column));
        if (stage_mask[3][column]) begin
          check_count++;
          if (got !== stage_constant[3][32*column +: 32])
            fail($sformatf("cycle %0d: drain of cycle %0d, column %0d: got %h, expected %h", plan_cycle,
                           stage_cycle[3], column, got, stage_constant[3][32*column +: 32]));
        end else if (stage_known[3][column]) begin
          check_count++;
          if (got !== expected)
            fail($sformatf("cycle %0d: drain of cycle %0d, column %0d: got %h, expected %h", plan_cycle,
                           stage_cycle[3], column, got, expected));
        end
      end
      held_value = drain_result;
      held_known = '1;
    end else begin
      for (int column = 0; column < COLUMNS; column++)
        if (held_known[column] && drain_result[32*column +: 32] !== held_value[32*column +: 32]) begin
          check_count++;
          fail($sformatf("cycle %0d: drain_result column %0d changed to %h with drain_result_valid low",
                         plan_cycle, column, drain_result[32*column +: 32]));
          held_value[32*column +: 32] = drain_result[32*column +: 32];
        end

      // A reset may end a drain between its stages, so the value to hold is the one seen after it
      if (held_known == '0) begin
        held_value = drain_result;
        held_known = '1;
      end
    end
  endtask

  task automatic model_step();
    int slot_index;
    bit nan;
    longint row1;
    logic [COLUMNS-1:0] known;
    logic [32*COLUMNS-1:0] value;

    // land the accumulations written seven cycles ago
    slot_index = (model_cycle - 7) & 15;
    if (pending_valid[slot_index] && pending_cycle[slot_index] == model_cycle - 7) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (pending_clear[slot_index]) begin
          model_sum[pending_pixel[slot_index]][column] = pending_sum[slot_index][column];
          model_nan[pending_pixel[slot_index]][column] = pending_nan[slot_index][column];
          model_known[pending_pixel[slot_index]][column] = pending_known[slot_index][column];
        end else begin
          model_sum[pending_pixel[slot_index]][column] =
            saturate(model_sum[pending_pixel[slot_index]][column] + pending_sum[slot_index][column]);
          model_nan[pending_pixel[slot_index]][column] |= pending_nan[slot_index][column];
          model_known[pending_pixel[slot_index]][column] &= pending_known[slot_index][column];
        end
      end
      pending_valid[slot_index] = 0;
    end

    // read the drain at the start of this cycle
    stage_valid[3] = stage_valid[2];
    stage_value[3] = stage_value[2];
    stage_known[3] = stage_known[2];
    stage_mask[3] = stage_mask[2];
    stage_constant[3] = stage_constant[2];
    stage_cycle[3] = stage_cycle[2];
    stage_valid[2] = stage_valid[1];
    stage_value[2] = stage_value[1];
    stage_known[2] = stage_known[1];
    stage_mask[2] = stage_mask[1];
    stage_constant[2] = stage_constant[1];
    stage_cycle[2] = stage_cycle[1];
    stage_valid[1] = drain_valid;
    if (drain_valid) begin
      for (int column = 0; column < COLUMNS; column++) begin
        value[32*column +: 32] = fp32_bits(model_sum[drain_pixel][column], model_nan[drain_pixel][column]);
        known[column] = model_known[drain_pixel][column];
      end
      stage_value[1] = value;
      stage_known[1] = known;
      stage_cycle[1] = plan_cycle;
      if (plan_cycle >= 0 && plan_cycle < MAX_CYCLES) begin
        stage_mask[1] = plan_expect_mask[plan_cycle];
        stage_constant[1] = plan_expect_value[plan_cycle];
      end else begin
        stage_mask[1] = '0;
      end
    end

    // swap at the end of this cycle, before the shadow write
    if (window_valid && window_swap)
      for (int column = 0; column < COLUMNS; column++) begin
        model_active[column] = model_shadow[column];
        model_active_known[column] = model_shadow_known[column];
      end
    if (previous_write && previous_swap)
      for (int column = 0; column < COLUMNS; column++) begin
        model_active[COLUMNS + column] = model_shadow[COLUMNS + column];
        model_active_known[COLUMNS + column] = model_shadow_known[COLUMNS + column];
      end
    if (weight_valid && weight_pe < SLOTS) begin
      model_shadow[weight_pe] = weight_block;
      model_shadow_known[weight_pe] = 1;
    end

    // finish the column sums of the previous write with row 1
    if (previous_write) begin
      slot_index = (model_cycle - 1) & 15;
      pending_valid[slot_index] = 1;
      pending_cycle[slot_index] = model_cycle - 1;
      pending_pixel[slot_index] = previous_pixel;
      pending_clear[slot_index] = previous_clear;
      for (int column = 0; column < COLUMNS; column++) begin
        row1 = pe_sum(model_active[COLUMNS + column], window_data1, nan);
        pending_sum[slot_index][column] = previous_row0[column] + row1;
        pending_nan[slot_index][column] = previous_row0_nan[column] | nan;
        pending_known[slot_index][column] = previous_row0_known[column] & model_active_known[COLUMNS + column];
      end
    end

    // start row 0 of this cycle's write
    previous_write = window_valid;
    if (window_valid) begin
      previous_swap = window_swap;
      previous_pixel = accum_pixel;
      previous_clear = accum_clear;
      for (int column = 0; column < COLUMNS; column++) begin
        previous_row0[column] = pe_sum(model_active[column], window_data0, nan);
        previous_row0_nan[column] = nan;
        previous_row0_known[column] = model_active_known[column];
      end
    end
  endtask

  // print the ports of every cycle with +trace
  bit trace = 0;
  initial trace = $test$plusargs("trace");

  always @(negedge clk)
    if (trace && plan_cycle >= 0)
      $display("cycle %0d: window %b swap %b pixel %0d clear %b data0 %h data1 %h weight %b pe %0d %h drain %b pixel %0d -> valid %b result %h",
               plan_cycle, window_valid, window_swap, accum_pixel, accum_clear, window_data0, window_data1,
               weight_valid, weight_pe, weight_block, drain_valid, drain_pixel, drain_result_valid, drain_result);

  // Sample in the middle of each cycle. Inputs change a quarter period after
  // the rising edge, so that no register behind a clock gate takes a new value early.
  // The reset is synchronous, so a cycle with rst_n low still shows the state from before it.
  always @(negedge clk) begin
    if (reset_edges >= 2) model_check();
    if (rst_n !== 1'b1) begin
      reset_edges++;
      model_reset();
    end else begin
      model_step();
    end
    model_cycle++;
  end

  // play the plan, one cycle an edge
  task automatic play();
    for (int cycle = 0; cycle < plan_length + 4; cycle++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (cycle < plan_length) begin
        rst_n = !plan_reset[cycle];
        window_valid = plan_window_valid[cycle];
        window_swap = plan_window_swap[cycle];
        window_data0 = plan_window_data0[cycle];
        window_data1 = plan_window_data1[cycle];
        accum_pixel = plan_accum_pixel[cycle];
        accum_clear = plan_accum_clear[cycle];
        weight_valid = plan_weight_valid[cycle];
        weight_pe = plan_weight_pe[cycle];
        weight_block = plan_weight_block[cycle];
        drain_valid = plan_drain_valid[cycle];
        drain_pixel = plan_drain_pixel[cycle];
      end else begin
        rst_n = 1'b1;
        window_valid = 1'b0;
        weight_valid = 1'b0;
        drain_valid = 1'b0;
      end
      plan_cycle = cycle;
    end
    @(posedge clk);
    #(period_ns / 4.0);
    plan_cycle = -1;
  endtask

  // blocks and windows

  function automatic logic [63:0] fill(input logic [7:0] code);
    return {8{code}};
  endfunction

  // value at one offset, the other three values zero at offset 0
  function automatic logic [43:0] single_block(input logic [7:0] code, input int offset);
    return make_block({24'h0, code}, {9'h0, 3'(offset)});
  endfunction

  function automatic logic [43:0] uniform_block(input logic [7:0] code, input int first_offset);
    logic [11:0] offsets;
    for (int index = 0; index < 4; index++) offsets[3*index +: 3] = 3'(first_offset + index);
    return make_block({4{code}}, offsets);
  endfunction

  // load all eight shadows in the eight cycles before a swap, row 0 first
  function automatic void plan_all_shadows(input int swap_cycle, input logic [43:0] blocks[SLOTS]);
    for (int slot = 0; slot < SLOTS; slot++) plan_weight(swap_cycle - SLOTS + slot, slot, blocks[slot]);
  endfunction

  function automatic void plan_same_shadows(input int swap_cycle, input logic [43:0] block);
    for (int slot = 0; slot < SLOTS; slot++) plan_weight(swap_cycle - SLOTS + slot, slot, block);
  endfunction

  // directed dot products
  function automatic void build_directed();
    logic [43:0] blocks[SLOTS];
    logic [63:0] counting;
    plan_clear();
    $display("directed: 448 x 448, cancellation, subnormals and offsets");

    plan_same_shadows(8, uniform_block(8'h7E, 0));
    plan_window(8, fill(8'h7E), fill(8'h7E), 0, 1, 1);
    plan_window(9, fill(8'h38), fill(8'hB8), 1, 1, 0);
    plan_window(10, fill(8'h01), fill(8'h80), 2, 1, 0);
    plan_window(11, fill(8'hFE), fill(8'h7E), 3, 1, 0);
    plan_window(12, fill(8'h01), fill(8'h81), 4, 1, 0);
    plan_drain_expect(15, 0, 32'h49C4_0000);
    plan_drain_expect(16, 1, 32'h0000_0000);
    plan_drain_expect(17, 2, 32'h4060_0000);
    plan_drain_expect(18, 3, 32'h0000_0000);
    plan_drain_expect(19, 4, 32'h0000_0000);

    // distinct bytes, offsets that differ by slot
    counting = {8'h50, 8'h4E, 8'h4C, 8'h4A, 8'h48, 8'h44, 8'h40, 8'h38};
    for (int slot = 0; slot < SLOTS; slot++)
      blocks[slot] = make_block({8'h38, 8'h38, 8'h00, 8'h38}, {3'(slot + 5), 3'(slot + 3), 3'(0), 3'(slot)});
    plan_all_shadows(32, blocks);
    plan_window(32, counting, counting, 5, 1, 1);
    plan_drain(39, 5);
    plan_drain_expect_column(39, 0, 32'h41D0_0000);
    plan_drain_expect_column(39, 1, 32'h41C0_0000);
    plan_drain_expect_column(39, 2, 32'h41F0_0000);
    plan_drain_expect_column(39, 3, 32'h41E0_0000);

    // the same blocks against shifted windows, row by row
    for (int index = 0; index < 6; index++)
      plan_window(40 + index, {counting[55:0], 8'h01}, {8'hC0, counting[63:8]}, index, 1, 0);
    for (int pixel = 0; pixel < PIXELS; pixel++) plan_drain(53 + pixel, pixel);
  endfunction

  // accumulator and drain latency
  function automatic void build_latency();
    int t;
    plan_clear();
    $display("latency: drains in t+6 and t+7, results in d+3");
    plan_same_shadows(8, single_block(8'h38, 0));
    plan_window(8, {56'h0, 8'h40}, 64'h0, 3, 1, 1);
    plan_drain_expect(16, 3, 32'h4000_0000);

    // a drain one cycle early misses the accumulation, the next includes it
    t = 30;
    plan_window(t, {56'h0, 8'h48}, 64'h0, 3, 0, 0);
    plan_drain_expect(t + 5, 3, 32'h4000_0000);
    plan_drain_expect(t + 6, 3, 32'h4000_0000);
    plan_drain_expect(t + 7, 3, 32'h40C0_0000);
    plan_drain_expect(t + 8, 3, 32'h40C0_0000);

    // the same with clear and row 1 alone
    t = 50;
    plan_window(t, 64'h0, {56'h0, 8'h38}, 3, 1, 0);
    plan_drain_expect(t + 6, 3, 32'h40C0_0000);
    plan_drain_expect(t + 7, 3, 32'h3F80_0000);

    // drains far apart, the output holds in between
    plan_drain_expect(t + 20, 3, 32'h3F80_0000);
    plan_drain_expect(t + 31, 3, 32'h3F80_0000);

    // every pixel written back to back, each drained in t+7
    t = 100;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      plan_window(t + pixel, {56'h0, 8'(8'h38 + 8 * pixel)}, 64'h0, pixel, 1, 0);
      plan_drain(t + pixel + 7, pixel);
    end
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      plan_window(t + 16 + pixel, {56'h0, 8'h38}, 64'h0, pixel, 0, 0);
      plan_drain(t + 16 + pixel + 6, pixel);
    end
    for (int pixel = 0; pixel < PIXELS; pixel++) plan_drain(t + 30 + pixel, pixel);

    // a one-cycle reset in d + 1 ends the drain of pixel 2, the output keeps pixel 0's result
    t = 150;
    plan_drain_expect(t, 0, 32'h4000_0000);
    plan_drain(t + 10, 2);
    plan_reset_cycle(t + 11);
    $display("latency: one-cycle reset in cycle %0d after the drain of cycle %0d", t + 11, t + 10);

    // check the tile after it
    t = 180;
    plan_same_shadows(t, single_block(8'h38, 1));
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      plan_window(t + pixel, {48'h0, 8'(8'h40 + 8 * pixel), 8'h0}, 64'h0, pixel, 1, pixel == 0);
      plan_drain(t + pixel + 7, pixel);
    end
    for (int column = 0; column < COLUMNS; column++) plan_drain_expect_column(t + 14, column, 32'h4380_0000);

    // resets of one and four cycles in d + 2, d + 3 and d + 1 of a drain
    t = 200;
    plan_drain(t, 7);
    plan_reset_cycle(t + 2);
    plan_drain(t + 10, 6);
    plan_reset_cycle(t + 13);
    plan_drain(t + 20, 5);
    for (int cycle = t + 21; cycle < t + 25; cycle++) plan_reset_cycle(cycle);
    $display("latency: resets in cycles %0d, %0d and %0d to %0d cut drains in flight", t + 2, t + 13, t + 21, t + 24);

    // check the tile after them
    t = 240;
    plan_same_shadows(t, single_block(8'h38, 3));
    plan_window(t, {32'h0, 8'h48, 24'h0}, {32'h0, 8'h38, 24'h0}, 4, 1, 1);
    plan_drain_expect(t + 7, 4, 32'h40A0_0000);
  endfunction

  // back-to-back window writes and the shadow to active swap
  function automatic void build_swap();
    logic [63:0] data0, data1;
    plan_clear();
    $display("swap: shadow writes around the swap of each row, back-to-back window writes");
    plan_same_shadows(8, single_block(8'h38, 0));
    plan_window(8, {56'h0, 8'h40}, {56'h0, 8'h44}, 0, 1, 1);
    plan_weight(8, 0, single_block(8'h40, 0));
    plan_weight(9, 4, single_block(8'h48, 0));
    plan_window(9, {56'h0, 8'h40}, {56'h0, 8'h44}, 1, 1, 0);
    plan_weight(10, 1, single_block(8'h4C, 0));
    plan_drain_expect(15, 0, 32'h40A0_0000);
    plan_drain_expect(16, 1, 32'h40A0_0000);

    // row 1 takes a shadow written in t and keeps one written in t+1
    plan_window(16, {56'h0, 8'h40}, {56'h0, 8'h44}, 2, 1, 1);
    plan_weight(16, 5, single_block(8'h50, 0));
    plan_weight(17, 4, single_block(8'h56, 0));
    plan_drain(23, 2);
    plan_drain_expect_column(23, 0, 32'h4180_0000);
    plan_drain_expect_column(23, 1, 32'h4210_0000);
    plan_drain_expect_column(23, 2, 32'h40A0_0000);
    plan_drain_expect_column(23, 3, 32'h40A0_0000);
    plan_window(24, {56'h0, 8'h40}, {56'h0, 8'h44}, 3, 1, 1);
    plan_drain(31, 3);
    plan_drain_expect_column(31, 0, 32'h4238_0000);

    // back to back writes with different bytes, then writes with gaps
    for (int slot = 0; slot < SLOTS; slot++) plan_weight(32 + slot, slot, draw_block(10, 0));
    for (int index = 0; index < 24; index++) begin
      data0 = draw_word();
      data1 = draw_word();
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        if (fp8_is_nan(data0[8*byte_index +: 8])) data0[8*byte_index +: 8] = 8'h3A;
        if (fp8_is_nan(data1[8*byte_index +: 8])) data1[8*byte_index +: 8] = 8'hBA;
      end
      plan_window(40 + index, data0, data1, index % 8, index < 8, index == 0);
    end
    for (int pixel = 0; pixel < PIXELS; pixel++) plan_drain(64 + 7 + pixel, pixel);
    for (int index = 0; index < 12; index++) begin
      data0 = {8{8'(8'h30 + index)}};
      data1 = {8{8'(8'hA8 + index)}};
      plan_window(90 + 3 * index + (index % 2), data0, data1, index % 8, index < 8, (index % 4) == 0);
      if (index % 4 == 0)
        for (int slot = 0; slot < SLOTS; slot++) plan_weight(91 + 3 * index + slot, slot, draw_block(10, 0));
    end
    for (int pixel = 0; pixel < PIXELS; pixel++) plan_drain(140 + pixel, pixel);
  endfunction

  // clear, chaining and the NaN flag across clears
  function automatic void build_clear();
    int t;
    plan_clear();
    $display("clear: chained accumulation, clear replaces the sum and its NaN flag");
    plan_same_shadows(8, single_block(8'h38, 2));
    t = 8;
    for (int step = 0; step < 40; step++)
      for (int pixel = 0; pixel < PIXELS; pixel++)
        plan_window(t + 8 * step + pixel, {40'h0, 8'(8'h38 + pixel), 16'h0}, {40'h0, 8'h30, 16'h0},
                    pixel, step == 0, step == 0 && pixel == 0);
    t = 8 + 8 * 40;
    for (int pixel = 0; pixel < PIXELS; pixel++) plan_drain(t + 7 + pixel, pixel);
    plan_drain_expect(t + 20, 0, 32'h4270_0000);

    // a NaN stays until a clear
    t += 24;
    plan_window(t, {40'h0, 8'h7F, 16'h0}, 64'h0, 1, 0, 0);
    plan_window(t + 8, {40'h0, 8'h38, 16'h0}, 64'h0, 1, 0, 0);
    plan_drain_expect(t + 16, 1, FP32_NAN);
    plan_window(t + 17, {40'h0, 8'h38, 16'h0}, 64'h0, 1, 1, 0);
    plan_drain_expect(t + 23, 1, FP32_NAN);
    plan_drain_expect(t + 24, 1, 32'h3F80_0000);
    plan_window(t + 25, {40'h0, 8'hB8, 16'h0}, {40'h0, 8'h7F, 16'h0}, 2, 0, 0);
    plan_drain_expect(t + 32, 2, FP32_NAN);
    plan_window(t + 33, {40'h0, 8'h40, 16'h0}, 64'h0, 2, 1, 0);
    plan_drain_expect(t + 40, 2, 32'h4000_0000);
  endfunction

  // climb to both bounds and come back by exactly 2^47
  function automatic void build_saturation();
    logic [43:0] blocks[SLOTS];
    int t, climb, descent;
    plan_clear();
    climb = 335;
    descent = 1024;
    $display("saturation: %0d writes up to the bounds, %0d writes back down", climb, descent);
    for (int slot = 0; slot < SLOTS; slot++)
      blocks[slot] = uniform_block((slot % COLUMNS) < 2 ? 8'h7E : 8'hFE, 0);
    plan_all_shadows(8, blocks);
    t = 8;
    for (int step = 0; step < climb; step++)
      for (int pixel = 0; pixel < PIXELS; pixel++)
        plan_window(t + 8 * step + pixel, fill(pixel < 4 ? 8'h7E : 8'h76), fill(pixel < 4 ? 8'h7E : 8'h76),
                    pixel, step == 0, step == 0 && pixel == 0);
    t += 8 * climb;
    for (int pixel = 0; pixel < PIXELS; pixel++) plan_drain(t + 7 + pixel, pixel);
    plan_drain_expect_column(t + 7, 0, 32'h4E00_0000);
    plan_drain_expect_column(t + 7, 1, 32'h4E00_0000);
    plan_drain_expect_column(t + 7, 2, 32'hCE00_0000);
    plan_drain_expect_column(t + 7, 3, 32'hCE00_0000);

    // each write adds 8 x 256 x -256, so 1024 writes remove 2^47 exactly
    for (int slot = 0; slot < SLOTS; slot++)
      blocks[slot] = uniform_block((slot % COLUMNS) < 2 ? 8'hF8 : 8'h78, 0);
    plan_all_shadows(t + 16, blocks);
    t += 16;
    for (int step = 0; step < descent; step++)
      for (int pixel = 0; pixel < PIXELS; pixel++)
        plan_window(t + 8 * step + pixel, fill(pixel < 4 ? 8'h78 : 8'h70), fill(pixel < 4 ? 8'h78 : 8'h70),
                    pixel, 0, step == 0 && pixel == 0);
    t += 8 * descent;
    for (int pixel = 0; pixel < PIXELS; pixel++) plan_drain(t + 7 + pixel, pixel);
    plan_drain_expect_column(t + 7, 0, 32'hB680_0000);
    plan_drain_expect_column(t + 7, 1, 32'hB680_0000);
    plan_drain_expect_column(t + 7, 2, 32'h0000_0000);
    plan_drain_expect_column(t + 7, 3, 32'h0000_0000);
  endfunction

  // NaN codes and E4M3 extremes
  function automatic void build_nan();
    logic [43:0] blocks[SLOTS];
    logic [63:0] data0, data1;
    int t;
    plan_clear();
    $display("nan: NaN in weights and activations, 0 x NaN, 448, subnormals, negative zero");
    blocks[0] = single_block(8'h7F, 0);
    blocks[1] = single_block(8'hFF, 1);
    blocks[2] = single_block(8'h38, 2);
    blocks[3] = single_block(8'h38, 3);
    for (int slot = COLUMNS; slot < SLOTS; slot++) blocks[slot] = single_block(8'h00, 4);
    plan_all_shadows(8, blocks);
    plan_window(8, {32'h0, 8'h7F, 8'hFF, 8'h38, 8'h38}, 64'h0, 0, 1, 1);
    plan_drain(15, 0);
    plan_drain_expect_column(15, 0, FP32_NAN);
    plan_drain_expect_column(15, 1, FP32_NAN);
    plan_drain_expect_column(15, 2, FP32_NAN);
    plan_drain_expect_column(15, 3, FP32_NAN);

    // row 1 holds zero values whose offset meets a NaN byte
    plan_window(16, {32'h0, 8'h38, 8'h38, 8'h38, 8'h38}, {24'h0, 8'h7F, 32'h0}, 1, 1, 0);
    plan_drain_expect(23, 1, FP32_NAN);
    $display("nan: columns 2 and 3 of the drain in cycle 23 are NaN only through 0 x NaN");

    // a NaN byte that no offset selects gives no NaN
    blocks[0] = single_block(8'h7E, 0);
    blocks[1] = single_block(8'hFE, 1);
    blocks[2] = single_block(8'h01, 2);
    blocks[3] = single_block(8'h80, 3);
    for (int slot = COLUMNS; slot < SLOTS; slot++) blocks[slot] = make_block({8'h00, 8'h00, 8'h01, 8'h80}, {3'd1, 3'd1, 3'd0, 3'd0});
    plan_all_shadows(40, blocks);
    plan_window(40, {8'h7F, 8'hFF, 8'h7F, 8'hFF, 8'h80, 8'h01, 8'h7E, 8'h7E}, {48'h0, 8'h01, 8'h80}, 2, 1, 1);
    plan_drain(47, 2);
    plan_drain_expect_column(47, 0, 32'h4844_0000);
    plan_drain_expect_column(47, 1, 32'hC844_0000);
    plan_drain_expect_column(47, 2, 32'h3680_0000);
    plan_drain_expect_column(47, 3, 32'h0000_0000);

    // subnormal by subnormal, negative zero by negative zero
    for (int slot = 0; slot < SLOTS; slot++)
      blocks[slot] = make_block({8'h80, 8'h81, 8'h01, 8'h01}, {3'd3, 3'd2, 3'd1, 3'd0});
    plan_all_shadows(56, blocks);
    plan_window(56, {32'h0, 8'h80, 8'h00, 8'h80, 8'h01}, {32'h0, 8'h80, 8'h00, 8'h80, 8'h01}, 3, 1, 1);
    plan_drain_expect(63, 3, 32'h3700_0000);
    plan_window(64, {32'h0, 8'h80, 8'h00, 8'h80, 8'h81}, {32'h0, 8'h80, 8'h00, 8'h80, 8'h01}, 4, 1, 0);
    plan_drain_expect(71, 4, 32'h0000_0000);
    plan_window(72, {32'h0, 8'h80, 8'h00, 8'h80, 8'h81}, {32'h0, 8'h80, 8'h00, 8'h80, 8'h81}, 5, 1, 0);
    plan_drain_expect(79, 5, 32'hB700_0000);

    // random extremes
    t = 80;
    for (int step = 0; step < 24; step++) begin
      for (int slot = 0; slot < SLOTS; slot++) plan_weight(t + slot, slot, extreme_block());
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        data0 = extreme_window();
        data1 = extreme_window();
        plan_window(t + 8 + pixel, data0, data1, pixel, step % 3 == 0, pixel == 0);
      end
      t += 16;
      for (int pixel = 0; pixel < PIXELS; pixel++) plan_drain(t + pixel, pixel);
    end
  endfunction

  function automatic logic [7:0] extreme_code();
    logic [7:0] codes[12] = '{8'h7E, 8'hFE, 8'h01, 8'h81, 8'h07, 8'h08, 8'h80, 8'h00, 8'h77, 8'h7F, 8'hFF, 8'h38};
    return codes[draw(12)];
  endfunction

  function automatic logic [43:0] extreme_block();
    logic [31:0] values;
    for (int index = 0; index < 4; index++) values[8*index +: 8] = extreme_code();
    return make_block(values, 12'(draw(4096)));
  endfunction

  function automatic logic [63:0] extreme_window();
    logic [63:0] window;
    for (int index = 0; index < 8; index++) window[8*index +: 8] = extreme_code();
    return window;
  endfunction

  // every product of two codes, one a column a cycle
  logic [63:0] model_hashes[256];

  function automatic void build_products();
    logic [7:0] weight_code;
    logic [63:0] window;
    int t;
    plan_clear();
    $display("products: all 65,536 products of two codes through the columns");
    t = 8;
    for (int weight = 0; weight < 256; weight++) begin
      weight_code = 8'(weight);
      for (int column = 0; column < COLUMNS; column++)
        plan_weight(t - 8 + column, column, make_block({24'h0, weight_code}, {9'o777, 3'(column)}));
      if (weight == 0)
        for (int slot = COLUMNS; slot < SLOTS; slot++) plan_weight(t - 8 + slot, slot, 44'h0);
      for (int group = 0; group < 256 / COLUMNS; group++) begin
        window = '0;
        for (int column = 0; column < COLUMNS; column++) window[8*column +: 8] = 8'(COLUMNS * group + column);
        plan_window(t, window, 64'h0, t % 8, 1, group == 0);
        plan_drain(t + 7, t % 8);
        for (int column = 0; column < COLUMNS; column++)
          plan_drain_expect_column(t + 7, column, product_result(weight_code, window[8*column +: 8]));
        t++;
      end
    end
  endfunction

  function automatic logic [31:0] product_result(input logic [7:0] a, input logic [7:0] b);
    if (fp8_is_nan(a) || fp8_is_nan(b)) return FP32_NAN;
    return fp32_bits(fp8_product(a, b), 0);
  endfunction

  // reference functions against the model's hashes
  task automatic check_product_hashes();
    int mismatches;
    $readmemh("tests/cases/fp8_products.hex", model_hashes);
    mismatches = 0;
    for (int a = 0; a < 256; a++)
      if (model_hashes[a] !== product_hash(8'(a))) mismatches++;
    check_count++;
    if (mismatches != 0) fail($sformatf("bench: %0d product hashes differ from tests/cases/fp8_products.hex", mismatches));
    else $display("products: bench reference equals the model's product hashes");
  endtask

  // conversion vectors of the model, summed up through the columns
  localparam int VECTORS = 1024;
  logic [83:0] convert_vectors[VECTORS];
  logic [63:0] convert_window;

  // largest product of a positive code and a window byte not above the remainder
  function automatic void largest_product(input longint remainder, output logic [7:0] weight, output int offset,
                                          output longint value);
    int low, high, middle;
    value = 0;
    weight = 8'h00;
    offset = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (fp8_product(8'h01, convert_window[8*lane +: 8]) > remainder) continue;
      low = 1;
      high = 8'h7E;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (fp8_product(8'(middle), convert_window[8*lane +: 8]) <= remainder) low = middle;
        else high = middle - 1;
      end
      if (fp8_product(8'(low), convert_window[8*lane +: 8]) > value) begin
        value = fp8_product(8'(low), convert_window[8*lane +: 8]);
        weight = 8'(low);
        offset = lane;
      end
    end
  endfunction

  function automatic void build_convert();
    longint target[COLUMNS], remainder[COLUMNS], value;
    logic [31:0] expected[COLUMNS];
    logic [10:0] chosen[COLUMNS][$];
    logic [43:0] block;
    logic [7:0] weight;
    int vector_count, used, t, pixel, writes, index, offset, position;
    plan_clear();
    for (int vector = 0; vector < VECTORS; vector++) convert_vectors[vector] = '1;
    $readmemh("tests/cases/fp32_convert.hex", convert_vectors);
    convert_window = {8'h7E, 8'h68, 8'h50, 8'h38, 8'h20, 8'h08, 8'h01, 8'h77};

    // count the vectors and check the bench reference on all of them
    vector_count = 0;
    while (vector_count < VECTORS && convert_vectors[vector_count] !== '1) vector_count++;
    check_count++;
    if (vector_count < 100) fail($sformatf("tests/cases/fp32_convert.hex holds %0d vectors", vector_count));
    for (int vector = 0; vector < vector_count; vector++)
      if (fp32_bits(longint'(signed'(convert_vectors[vector][79:32])), convert_vectors[vector][80])
          !== convert_vectors[vector][31:0])
        fail($sformatf("bench: conversion of %h gives %h, the model %h", convert_vectors[vector][80:32],
                       fp32_bits(longint'(signed'(convert_vectors[vector][79:32])), convert_vectors[vector][80]),
                       convert_vectors[vector][31:0]));
    $display("convert: %0d vectors of the model checked against the bench reference", vector_count);

    // take the vectors below 2^41 without NaN, four at a time
    t = 8;
    pixel = 0;
    used = 0;
    index = 0;
    while (index < vector_count) begin
      for (int column = 0; column < COLUMNS; column++) begin
        target[column] = 0;
        expected[column] = 32'h0;
        while (index < vector_count) begin
          value = longint'(signed'(convert_vectors[index][79:32]));
          index++;
          if (!convert_vectors[index - 1][80] && value < (64'sd1 << 41) && value > -(64'sd1 << 41)) begin
            target[column] = value;
            expected[column] = convert_vectors[index - 1][31:0];
            used++;
            break;
          end
        end
        remainder[column] = target[column] < 0 ? -target[column] : target[column];
        chosen[column].delete();
        while (remainder[column] > 0) begin
          largest_product(remainder[column], weight, offset, value);
          chosen[column].push_back({weight, 3'(offset)});
          remainder[column] -= value;
        end
      end

      // eight products a column each write, all blocks new at every swap
      writes = 1;
      for (int column = 0; column < COLUMNS; column++)
        if ((chosen[column].size() + 7) / 8 > writes) writes = (chosen[column].size() + 7) / 8;
      for (int write = 0; write < writes; write++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          block = 44'h0;
          for (int lane = 0; lane < 4; lane++) begin
            position = 8 * write + 4 * (slot / COLUMNS) + lane;
            if (position < chosen[slot % COLUMNS].size()) begin
              weight = chosen[slot % COLUMNS][position][10:3];
              weight[7] = target[slot % COLUMNS] < 0;
              block[8*lane +: 8] = weight;
              block[32 + 3*lane +: 3] = chosen[slot % COLUMNS][position][2:0];
            end
          end
          plan_weight(t + slot, slot, block);
        end
        t += SLOTS;
        plan_window(t, convert_window, convert_window, pixel, write == 0, 1);
      end
      plan_drain(t + 7, pixel);
      for (int column = 0; column < COLUMNS; column++) plan_drain_expect_column(t + 7, column, expected[column]);
      pixel = (pixel + 1) % PIXELS;
    end
    $display("convert: %0d sums below 2^41 built from products, %0d cycles", used, plan_length);
  endfunction

  // random traffic on every port
  function automatic void build_random();
    int cycles, pixel, candidates, attempts, slot;
    bit clear_pending[PIXELS];
    bit first_write, clear, swap;
    logic [43:0] block;
    logic [63:0] data0, data1;
    plan_clear();
    cycles = 6000;
    $display("random: %0d cycles, seed %0d", cycles, seed);
    for (int slot = 0; slot < SLOTS; slot++) plan_weight(slot, slot, draw_block(15, 3));
    for (int index = 0; index < PIXELS; index++) clear_pending[index] = 1;
    first_write = 1;
    for (int cycle = SLOTS; cycle < cycles; cycle++) begin
      if (draw(100) < 60) begin
        slot = draw(SLOTS);
        block = draw_block(15, 3);
        plan_weight(cycle, slot, block);
      end
      if (draw(100) < 75) begin
        // pick a pixel whose last write is eight or more cycles old
        pixel = -1;
        for (attempts = 0; attempts < 4 && pixel < 0; attempts++) begin
          candidates = draw(PIXELS);
          if (cycle - last_pixel_write[candidates] >= 8) pixel = candidates;
        end
        if (pixel >= 0) begin
          data0 = random_window();
          data1 = random_window();
          clear = draw(100) < 6;
          swap = draw(100) < 15;
          plan_window(cycle, data0, data1, pixel, clear | clear_pending[pixel], swap | first_write);
          first_write = 0;
          clear_pending[pixel] = 0;
        end
      end
      if (draw(100) < 30) plan_drain(cycle, draw(PIXELS));
    end
    for (int index = 0; index < PIXELS; index++) plan_drain(cycles + 8 + index, index);
  endfunction

  function automatic logic [63:0] random_window();
    logic [63:0] window;
    for (int index = 0; index < 8; index++) window[8*index +: 8] = draw_code(10, 2);
    return window;
  endfunction

  // run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed_state(seed);
    $display("ssa_tile_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "directed": build_directed();
      "latency": build_latency();
      "swap": build_swap();
      "clear": build_clear();
      "saturation": build_saturation();
      "nan": build_nan();
      "products": begin
        check_product_hashes();
        build_products();
      end
      "convert": build_convert();
      "random": build_random();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    // hold reset for six cycles
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    $display("%s: playing %0d cycles", test_name, plan_length);
    play();

    $display("%s: %0d drains, %0d column checks, %0d errors", test_name, drain_checks, check_count, error_count);
    if (error_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d mismatches", test_name, error_count);
    end
    $finish;
  end

  // watchdog
  initial begin
    real watchdog_period;
    watchdog_period = 0.714;
    void'($value$plusargs("period_ns=%f", watchdog_period));
    #(watchdog_period * (MAX_CYCLES + 1000));
    $display("%s: watchdog expired at %0t", test_name, $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
