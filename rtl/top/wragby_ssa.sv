// Wragby-SSA: block-sparse FP8 systolic matrix engine, top level
//
// Eight compute tiles (ssa_tile, u_tile_0 to u_tile_7) under the stream
// ports, the activation buffers and weight banks, the sequencer, the
// distribution registers, output staging and the AHB-Lite slave.
//
// End-to-end latency, idle engine, weights loaded, result_ready high (cycle A:
// last activation beat taken; S0: first cycle of the pass):
//   A + 1, A + 2   the tile's last two words are written
//   S0 = A + 3     the pass starts: activation word 0 read
//   S0 + 3         window write of word u = 0 at the tiles (u at S0 + 3 + u)
//   pixel 0's last window write at u = P*K/2 - 8, drain 7 cycles later,
//   result 3 cycles after that, per-tile and central gather registers:
//   W0 = A + P*K/2 + 10   staging row of pixel 0 written (rows 1..7 follow)
//   W0 + 8         first readout (the drain writes win the cycles before)
//   W0 + 10 = A + P*K/2 + 20   first result beat offered
module wragby_ssa (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,         // bit 8 is read once layout stitches chain 8
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out,

  input  logic         activation_valid,
  output logic         activation_ready,
  input  logic [255:0] activation_data,

  input  logic         weight_valid,
  output logic         weight_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] weight_data,     // bits 127:88 unused
  // verilator lint_on UNUSEDSIGNAL

  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // PE columns per tile: must equal ssa_tile's default, as the tiles are
  // instantiated without a parameter override
  localparam int COLUMNS      = 4;
  localparam int RESULT_WIDTH = 32 * COLUMNS;

  // Refuse a column count outside 2 to 4
  if (COLUMNS < 2 || COLUMNS > 4) begin : g_columns_unsupported
    $error("wragby_ssa: COLUMNS is %0d, outside the supported 2 to 4", COLUMNS);
  end

  // ---------------------------------------------------------------------------
  // Compute-domain reset
  logic compute_rst_n;

  reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (compute_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Activation stream and feeder
  logic         activation_fire;
  logic         activation_allow;
  logic [8:0]   activation_side;
  logic         activation_held_valid;
  logic [255:0] activation_held_data;
  logic [8:0]   activation_held_side;
  logic         activation_held_pop;

  stream_in #(.WIDTH(256), .SIDE_WIDTH(9)) u_act_in (
    .clk       (clk),
    .rst_n     (compute_rst_n),
    .scan_en   (scan_en),
    .in_valid  (activation_valid),
    .in_ready  (activation_ready),
    .in_data   (activation_data),
    .in_side   (activation_side),
    .allow     (activation_allow),
    .out_pop   (activation_held_pop),
    .fire      (activation_fire),
    .out_valid (activation_held_valid),
    .out_data  (activation_held_data),
    .out_side  (activation_held_side)
  );

  logic        activation_layer_waiting;
  logic [4:0]  activation_layer_pairs;
  logic [1:0]  buffer_available;
  logic        tile_open;
  logic        tile_open_buffer;
  logic        tile_done;
  logic        tile_done_buffer;
  logic        activation_read_enable;
  logic        activation_read_buffer;
  logic [7:0]  activation_read_addr;
  logic [63:0] activation_data0;
  logic [63:0] activation_data1;

  activation_feeder u_feeder (
    .clk                      (clk),
    .rst_n                    (compute_rst_n),
    .fire                     (activation_fire),
    .allow                    (activation_allow),
    .beat_side                (activation_side),
    .held_valid               (activation_held_valid),
    .held_data                (activation_held_data),
    .held_side                (activation_held_side),
    .held_pop                 (activation_held_pop),
    .activation_layer_waiting (activation_layer_waiting),
    .activation_layer_pairs   (activation_layer_pairs),
    .buffer_available         (buffer_available),
    .tile_open                (tile_open),
    .tile_open_buffer         (tile_open_buffer),
    .tile_done                (tile_done),
    .tile_done_buffer         (tile_done_buffer),
    .read_enable              (activation_read_enable),
    .read_buffer              (activation_read_buffer),
    .read_addr                (activation_read_addr),
    .activation_data0         (activation_data0),
    .activation_data1         (activation_data1)
  );

  // ---------------------------------------------------------------------------
  // Weight stream and banks (bits 127:88 of a beat are unused)
  logic        weight_fire;
  logic        weight_allow;
  logic [11:0] weight_side;
  logic        weight_held_valid;
  logic [87:0] weight_held_data;
  logic [11:0] weight_held_side;
  logic        weight_held_pop;

  stream_in #(.WIDTH(88), .SIDE_WIDTH(12)) u_wt_in (
    .clk       (clk),
    .rst_n     (compute_rst_n),
    .scan_en   (scan_en),
    .in_valid  (weight_valid),
    .in_ready  (weight_ready),
    .in_data   (weight_data[87:0]),
    .in_side   (weight_side),
    .allow     (weight_allow),
    .out_pop   (weight_held_pop),
    .fire      (weight_fire),
    .out_valid (weight_held_valid),
    .out_data  (weight_held_data),
    .out_side  (weight_held_side)
  );

  logic           weight_layer_waiting;
  logic           weight_layer_set;
  logic [9:0]     weight_last_beat;
  logic           weight_layer_closed;
  logic           weight_layer_loaded;
  logic           weight_loaded_set;
  logic           weight_read_enable;
  logic           weight_read_set;
  logic [7:0]     weight_read_addr;
  logic [4*88-1:0] weight_words;

  weight_banks u_weights (
    .clk                  (clk),
    .rst_n                (compute_rst_n),
    .fire                 (weight_fire),
    .allow                (weight_allow),
    .beat_side            (weight_side),
    .held_valid           (weight_held_valid),
    .held_data            (weight_held_data),
    .held_side            (weight_held_side),
    .held_pop             (weight_held_pop),
    .weight_layer_waiting (weight_layer_waiting),
    .weight_layer_set     (weight_layer_set),
    .weight_last_beat     (weight_last_beat),
    .weight_layer_closed  (weight_layer_closed),
    .weight_layer_loaded  (weight_layer_loaded),
    .weight_loaded_set    (weight_loaded_set),
    .read_enable          (weight_read_enable),
    .read_set             (weight_read_set),
    .read_addr            (weight_read_addr),
    .words                (weight_words)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  logic        enqueue;
  logic [4:0]  enqueue_pairs;
  logic        enqueue_dense;
  logic        enqueue_clear;
  logic        enqueue_drain;
  logic [15:0] enqueue_tiles;
  logic        queue_room;
  logic [1:0]  queued;
  logic [15:0] done_count;
  logic        room8;
  logic        reserve8;
  logic        strobe_window_valid;
  logic        strobe_window_swap;
  logic [2:0]  strobe_accum_pixel;
  logic        strobe_accum_clear;
  logic        strobe_weight_valid;
  logic [2:0]  strobe_weight_pe;
  logic        strobe_drain_valid;
  logic [2:0]  strobe_drain_pixel;

  sequencer #(.COLUMNS(COLUMNS)) u_seq (
    .clk                      (clk),
    .rst_n                    (compute_rst_n),
    .enqueue                  (enqueue),
    .enqueue_pairs            (enqueue_pairs),
    .enqueue_dense            (enqueue_dense),
    .enqueue_clear            (enqueue_clear),
    .enqueue_drain            (enqueue_drain),
    .enqueue_tiles            (enqueue_tiles),
    .queue_room               (queue_room),
    .queued                   (queued),
    .done_count               (done_count),
    .activation_layer_waiting (activation_layer_waiting),
    .activation_layer_pairs   (activation_layer_pairs),
    .buffer_available         (buffer_available),
    .tile_open                (tile_open),
    .tile_open_buffer         (tile_open_buffer),
    .tile_done                (tile_done),
    .tile_done_buffer         (tile_done_buffer),
    .weight_layer_waiting     (weight_layer_waiting),
    .weight_layer_set         (weight_layer_set),
    .weight_last_beat         (weight_last_beat),
    .weight_layer_closed      (weight_layer_closed),
    .weight_layer_loaded      (weight_layer_loaded),
    .weight_loaded_set        (weight_loaded_set),
    .room8                    (room8),
    .reserve8                 (reserve8),
    .activation_read_enable   (activation_read_enable),
    .activation_read_buffer   (activation_read_buffer),
    .activation_read_addr     (activation_read_addr),
    .weight_read_enable       (weight_read_enable),
    .weight_read_set          (weight_read_set),
    .weight_read_addr         (weight_read_addr),
    .strobe_window_valid      (strobe_window_valid),
    .strobe_window_swap       (strobe_window_swap),
    .strobe_accum_pixel       (strobe_accum_pixel),
    .strobe_accum_clear       (strobe_accum_clear),
    .strobe_weight_valid      (strobe_weight_valid),
    .strobe_weight_pe         (strobe_weight_pe),
    .strobe_drain_valid       (strobe_drain_valid),
    .strobe_drain_pixel       (strobe_drain_pixel)
  );

  // ---------------------------------------------------------------------------
  // Distribution and tiles
  logic [7:0]                tile_rst_n;
  logic [7:0]                tile_window_valid;
  logic [7:0]                tile_window_swap;
  logic [8*64-1:0]           tile_window_data0;
  logic [8*64-1:0]           tile_window_data1;
  logic [8*3-1:0]            tile_accum_pixel;
  logic [7:0]                tile_accum_clear;
  logic [7:0]                tile_weight_valid;
  logic [8*3-1:0]            tile_weight_pe;
  logic [8*44-1:0]           tile_weight_block;
  logic [7:0]                tile_drain_valid;
  logic [8*3-1:0]            tile_drain_pixel;
  logic [8*RESULT_WIDTH-1:0] tile_drain_result;
  logic [7:0]                tile_drain_result_valid;
  logic [8*RESULT_WIDTH-1:0] gather_result;
  logic [7:0]                gather_valid;

  distribution #(.COLUMNS(COLUMNS)) u_dist (
    .clk                     (clk),
    .rst_n                   (compute_rst_n),
    .strobe_window_valid     (strobe_window_valid),
    .strobe_window_swap      (strobe_window_swap),
    .strobe_accum_pixel      (strobe_accum_pixel),
    .strobe_accum_clear      (strobe_accum_clear),
    .strobe_weight_valid     (strobe_weight_valid),
    .strobe_weight_pe        (strobe_weight_pe),
    .strobe_drain_valid      (strobe_drain_valid),
    .strobe_drain_pixel      (strobe_drain_pixel),
    .activation_data0        (activation_data0),
    .activation_data1        (activation_data1),
    .weight_words            (weight_words),
    .tile_rst_n              (tile_rst_n),
    .tile_window_valid       (tile_window_valid),
    .tile_window_swap        (tile_window_swap),
    .tile_window_data0       (tile_window_data0),
    .tile_window_data1       (tile_window_data1),
    .tile_accum_pixel        (tile_accum_pixel),
    .tile_accum_clear        (tile_accum_clear),
    .tile_weight_valid       (tile_weight_valid),
    .tile_weight_pe          (tile_weight_pe),
    .tile_weight_block       (tile_weight_block),
    .tile_drain_valid        (tile_drain_valid),
    .tile_drain_pixel        (tile_drain_pixel),
    .tile_drain_result       (tile_drain_result),
    .tile_drain_result_valid (tile_drain_result_valid),
    .gather_result           (gather_result),
    .gather_valid            (gather_valid)
  );

  // Scan chain k enters tile k's first chain, which feeds the tile's second chain. Layout puts the top's own
  // flops of chain k behind the tile's second chain and stitches chain 8 on hclk.
  logic [15:0] tile_scan_out;

  ssa_tile u_tile_0 (
    .clk                (clk),
    .rst_n              (tile_rst_n[0]),
    .window_valid       (tile_window_valid[0]),
    .window_swap        (tile_window_swap[0]),
    .window_data0       (tile_window_data0[0 +: 64]),
    .window_data1       (tile_window_data1[0 +: 64]),
    .accum_pixel        (tile_accum_pixel[0 +: 3]),
    .accum_clear        (tile_accum_clear[0]),
    .weight_valid       (tile_weight_valid[0]),
    .weight_pe          (tile_weight_pe[0 +: 3]),
    .weight_block       (tile_weight_block[0 +: 44]),
    .drain_valid        (tile_drain_valid[0]),
    .drain_pixel        (tile_drain_pixel[0 +: 3]),
    .drain_result       (tile_drain_result[RESULT_WIDTH*0 +: RESULT_WIDTH]),
    .drain_result_valid (tile_drain_result_valid[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({tile_scan_out[0], scan_in[0]}),
    .scan_out           (tile_scan_out[0 +: 2])
  );

  ssa_tile u_tile_1 (
    .clk                (clk),
    .rst_n              (tile_rst_n[1]),
    .window_valid       (tile_window_valid[1]),
    .window_swap        (tile_window_swap[1]),
    .window_data0       (tile_window_data0[64 +: 64]),
    .window_data1       (tile_window_data1[64 +: 64]),
    .accum_pixel        (tile_accum_pixel[3 +: 3]),
    .accum_clear        (tile_accum_clear[1]),
    .weight_valid       (tile_weight_valid[1]),
    .weight_pe          (tile_weight_pe[3 +: 3]),
    .weight_block       (tile_weight_block[44 +: 44]),
    .drain_valid        (tile_drain_valid[1]),
    .drain_pixel        (tile_drain_pixel[3 +: 3]),
    .drain_result       (tile_drain_result[RESULT_WIDTH*1 +: RESULT_WIDTH]),
    .drain_result_valid (tile_drain_result_valid[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({tile_scan_out[2], scan_in[1]}),
    .scan_out           (tile_scan_out[2 +: 2])
  );

  ssa_tile u_tile_2 (
    .clk                (clk),
    .rst_n              (tile_rst_n[2]),
    .window_valid       (tile_window_valid[2]),
    .window_swap        (tile_window_swap[2]),
    .window_data0       (tile_window_data0[128 +: 64]),
    .window_data1       (tile_window_data1[128 +: 64]),
    .accum_pixel        (tile_accum_pixel[6 +: 3]),
    .accum_clear        (tile_accum_clear[2]),
    .weight_valid       (tile_weight_valid[2]),
    .weight_pe          (tile_weight_pe[6 +: 3]),
    .weight_block       (tile_weight_block[88 +: 44]),
    .drain_valid        (tile_drain_valid[2]),
    .drain_pixel        (tile_drain_pixel[6 +: 3]),
    .drain_result       (tile_drain_result[RESULT_WIDTH*2 +: RESULT_WIDTH]),
    .drain_result_valid (tile_drain_result_valid[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({tile_scan_out[4], scan_in[2]}),
    .scan_out           (tile_scan_out[4 +: 2])
  );

  ssa_tile u_tile_3 (
    .clk                (clk),
    .rst_n              (tile_rst_n[3]),
    .window_valid       (tile_window_valid[3]),
    .window_swap        (tile_window_swap[3]),
    .window_data0       (tile_window_data0[192 +: 64]),
    .window_data1       (tile_window_data1[192 +: 64]),
    .accum_pixel        (tile_accum_pixel[9 +: 3]),
    .accum_clear        (tile_accum_clear[3]),
    .weight_valid       (tile_weight_valid[3]),
    .weight_pe          (tile_weight_pe[9 +: 3]),
    .weight_block       (tile_weight_block[132 +: 44]),
    .drain_valid        (tile_drain_valid[3]),
    .drain_pixel        (tile_drain_pixel[9 +: 3]),
    .drain_result       (tile_drain_result[RESULT_WIDTH*3 +: RESULT_WIDTH]),
    .drain_result_valid (tile_drain_result_valid[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({tile_scan_out[6], scan_in[3]}),
    .scan_out           (tile_scan_out[6 +: 2])
  );

  ssa_tile u_tile_4 (
    .clk                (clk),
    .rst_n              (tile_rst_n[4]),
    .window_valid       (tile_window_valid[4]),
    .window_swap        (tile_window_swap[4]),
    .window_data0       (tile_window_data0[256 +: 64]),
    .window_data1       (tile_window_data1[256 +: 64]),
    .accum_pixel        (tile_accum_pixel[12 +: 3]),
    .accum_clear        (tile_accum_clear[4]),
    .weight_valid       (tile_weight_valid[4]),
    .weight_pe          (tile_weight_pe[12 +: 3]),
    .weight_block       (tile_weight_block[176 +: 44]),
    .drain_valid        (tile_drain_valid[4]),
    .drain_pixel        (tile_drain_pixel[12 +: 3]),
    .drain_result       (tile_drain_result[RESULT_WIDTH*4 +: RESULT_WIDTH]),
    .drain_result_valid (tile_drain_result_valid[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({tile_scan_out[8], scan_in[4]}),
    .scan_out           (tile_scan_out[8 +: 2])
  );

  ssa_tile u_tile_5 (
    .clk                (clk),
    .rst_n              (tile_rst_n[5]),
    .window_valid       (tile_window_valid[5]),
    .window_swap        (tile_window_swap[5]),
    .window_data0       (tile_window_data0[320 +: 64]),
    .window_data1       (tile_window_data1[320 +: 64]),
    .accum_pixel        (tile_accum_pixel[15 +: 3]),
    .accum_clear        (tile_accum_clear[5]),
    .weight_valid       (tile_weight_valid[5]),
    .weight_pe          (tile_weight_pe[15 +: 3]),
    .weight_block       (tile_weight_block[220 +: 44]),
    .drain_valid        (tile_drain_valid[5]),
    .drain_pixel        (tile_drain_pixel[15 +: 3]),
    .drain_result       (tile_drain_result[RESULT_WIDTH*5 +: RESULT_WIDTH]),
    .drain_result_valid (tile_drain_result_valid[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({tile_scan_out[10], scan_in[5]}),
    .scan_out           (tile_scan_out[10 +: 2])
  );

  ssa_tile u_tile_6 (
    .clk                (clk),
    .rst_n              (tile_rst_n[6]),
    .window_valid       (tile_window_valid[6]),
    .window_swap        (tile_window_swap[6]),
    .window_data0       (tile_window_data0[384 +: 64]),
    .window_data1       (tile_window_data1[384 +: 64]),
    .accum_pixel        (tile_accum_pixel[18 +: 3]),
    .accum_clear        (tile_accum_clear[6]),
    .weight_valid       (tile_weight_valid[6]),
    .weight_pe          (tile_weight_pe[18 +: 3]),
    .weight_block       (tile_weight_block[264 +: 44]),
    .drain_valid        (tile_drain_valid[6]),
    .drain_pixel        (tile_drain_pixel[18 +: 3]),
    .drain_result       (tile_drain_result[RESULT_WIDTH*6 +: RESULT_WIDTH]),
    .drain_result_valid (tile_drain_result_valid[6]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({tile_scan_out[12], scan_in[6]}),
    .scan_out           (tile_scan_out[12 +: 2])
  );

  ssa_tile u_tile_7 (
    .clk                (clk),
    .rst_n              (tile_rst_n[7]),
    .window_valid       (tile_window_valid[7]),
    .window_swap        (tile_window_swap[7]),
    .window_data0       (tile_window_data0[448 +: 64]),
    .window_data1       (tile_window_data1[448 +: 64]),
    .accum_pixel        (tile_accum_pixel[21 +: 3]),
    .accum_clear        (tile_accum_clear[7]),
    .weight_valid       (tile_weight_valid[7]),
    .weight_pe          (tile_weight_pe[21 +: 3]),
    .weight_block       (tile_weight_block[308 +: 44]),
    .drain_valid        (tile_drain_valid[7]),
    .drain_pixel        (tile_drain_pixel[21 +: 3]),
    .drain_result       (tile_drain_result[RESULT_WIDTH*7 +: RESULT_WIDTH]),
    .drain_result_valid (tile_drain_result_valid[7]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({tile_scan_out[14], scan_in[7]}),
    .scan_out           (tile_scan_out[14 +: 2])
  );

  // Take chain k out of tile k, and leave chain 8 to layout
  assign scan_out = {1'b0, tile_scan_out[15], tile_scan_out[13], tile_scan_out[11], tile_scan_out[9],
                     tile_scan_out[7], tile_scan_out[5], tile_scan_out[3], tile_scan_out[1]};

  // ---------------------------------------------------------------------------
  // Drain gather, output staging and the result stream
  logic          row_valid;
  logic [1023:0] row_data;
  logic [1:0]    out_count;
  logic          beat_valid;
  logic [127:0]  beat_data;

  drain_gather #(.COLUMNS(COLUMNS)) u_gather (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .gather_result (gather_result),
    .gather_valid  (gather_valid),
    .row_valid     (row_valid),
    .row_data      (row_data)
  );

  output_staging #(.COLUMNS(COLUMNS)) u_staging (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .reserve8   (reserve8),
    .room8      (room8),
    .out_count  (out_count),
    .beat_valid (beat_valid),
    .beat_data  (beat_data)
  );

  stream_out u_out (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .scan_en      (scan_en),
    .in_valid     (beat_valid),
    .in_data      (beat_data),
    .count        (out_count),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

  // ---------------------------------------------------------------------------
  // Command and status crossings, AHB-Lite slave
  logic        fabric_in_reset;
  logic        fabric_command_idle;
  logic        fabric_command_start;
  logic [4:0]  fabric_pairs;
  logic        fabric_dense;
  logic        fabric_clear;
  logic        fabric_drain;
  logic [15:0] fabric_tiles;
  logic        fabric_answer_valid;
  logic        fabric_answer_ok;
  logic [1:0]  fabric_queued;
  logic [15:0] fabric_done;

  cdc_bridge u_bridge (
    .clk                  (clk),
    .rst_n                (compute_rst_n),
    .rst_raw_n            (rst_n),
    .compute_enqueue      (enqueue),
    .compute_pairs        (enqueue_pairs),
    .compute_dense        (enqueue_dense),
    .compute_clear        (enqueue_clear),
    .compute_drain        (enqueue_drain),
    .compute_tiles        (enqueue_tiles),
    .compute_room         (queue_room),
    .compute_queued       (queued),
    .compute_done         (done_count),
    .hclk                 (hclk),
    .fabric_in_reset      (fabric_in_reset),
    .fabric_command_idle  (fabric_command_idle),
    .fabric_command_start (fabric_command_start),
    .fabric_pairs         (fabric_pairs),
    .fabric_dense         (fabric_dense),
    .fabric_clear         (fabric_clear),
    .fabric_drain         (fabric_drain),
    .fabric_tiles         (fabric_tiles),
    .fabric_answer_valid  (fabric_answer_valid),
    .fabric_answer_ok     (fabric_answer_ok),
    .fabric_queued        (fabric_queued),
    .fabric_done          (fabric_done)
  );

  ahb_regs #(.COLUMNS(COLUMNS)) u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .in_reset      (fabric_in_reset),
    .command_idle  (fabric_command_idle),
    .command_start (fabric_command_start),
    .command_pairs (fabric_pairs),
    .command_dense (fabric_dense),
    .command_clear (fabric_clear),
    .command_drain (fabric_drain),
    .command_tiles (fabric_tiles),
    .answer_valid  (fabric_answer_valid),
    .answer_ok     (fabric_answer_ok),
    .status_queued (fabric_queued),
    .status_done   (fabric_done)
  );

endmodule
