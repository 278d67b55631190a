// Wragby-SSA top-level testbench
module wragby_ssa_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ssa_ref_pkg::*;
  import ssa_engine_pkg::*;

  localparam int ERROR_PRINTS = 30;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_LAYER = 12'h004;
  localparam logic [11:0] ADDRESS_TILES = 12'h008;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_DONE = 12'h014;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [31:0] ID_WORD = {16'h5753, 8'h02, 8'(COLUMNS)};
  localparam logic [31:0] LAYER_MASK = 32'h0000_073F;

  // clocks
  real clk_period = 0.714;
  real hclk_period = 1.25;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // start the fabric clock out of phase with the compute clock
  initial begin
    #0.173;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // ports
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  logic activation_valid = 1'b0;
  wire activation_ready;
  logic [255:0] activation_data = '0;
  logic weight_valid = 1'b0;
  wire weight_ready;
  logic [127:0] weight_data = '0;
  wire result_valid;
  logic result_ready = 1'b0;
  wire [127:0] result_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  wire ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic ahb_stall = 1'b0;

  // wait states of another slave stand in with ahb_stall
  assign ahb_hready = ahb_stall ? 1'b0 : ahb_hreadyout;

  wragby_ssa dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .activation_valid (activation_valid),
    .activation_ready (activation_ready),
    .activation_data  (activation_data),
    .weight_valid     (weight_valid),
    .weight_ready     (weight_ready),
    .weight_data      (weight_data),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_data      (result_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp)
  );

  // results of the run
  string test_name = "smoke";
  int seed = 1;
  int error_count = 0;
  int check_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINTS) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(input string what, input logic [63:0] got, input logic [63:0] expected);
    check_count++;
    if (got !== expected) fail($sformatf("%s: got %h, expected %h", what, got, expected));
  endfunction

  // random numbers: the model draws the stimulus, the streams and the bus have their own states
  engine_model model;
  logic [63:0] stream_state;
  logic [63:0] bus_state;

  function automatic int unsigned stream_draw(input int unsigned range);
    stream_state = next_state(stream_state);
    return (range == 0) ? 0 : int'(stream_state[47:16] % range);
  endfunction

  function automatic logic [63:0] stream_word();
    logic [63:0] value;
    stream_state = next_state(stream_state);
    value[31:0] = stream_state[47:16];
    stream_state = next_state(stream_state);
    value[63:32] = stream_state[47:16];
    return value;
  endfunction

  function automatic logic [31:0] bus_word();
    bus_state = next_state(bus_state);
    return bus_state[47:16];
  endfunction

  // ------------------------------------------------------------------
  // compute clock domain: streams, result checks and reset windows

  int cycle = 0;
  int weight_gap_percent = 0;
  int activation_gap_percent = 0;
  int result_ready_percent = 100;
  bit weight_hold = 0;
  bit activation_hold = 0;
  bit flush_request = 0;
  bit weight_taken = 0;
  bit activation_taken = 0;
  bit result_taken = 0;
  int weight_beats_taken = 0;
  int activation_beats_taken = 0;
  int result_beats_taken = 0;
  int activation_taken_cycle[$];
  int weight_taken_cycle[$];
  int result_offered_cycle[$];
  int offered_since = -1;
  bit result_waiting = 0;
  logic [127:0] result_held;
  int reset_first_low = -1;
  int reset_first_high = -1;
  int reset_entry_cycles = 3;
  bit compute_checks = 0;
  bit trace = 0;

  // cycle-by-cycle latency watch on one activation beat
  bit latency_armed = 0;
  int latency_beat = 0;
  int latency_cycles = 0;
  int latency_start = -1;
  int latency_checked = 0;

  task automatic compute_sample();
    logic [127:0] expected;
    logic [3:0] known;
    int tag;
    bit in_window;
    cycle++;

    // The domain enters reset two or three edges after rst_n falls, counting
    // the first edge that samples it low, and leaves it two edges after the rise.
    if (rst_n !== 1'b1 && reset_first_low < 0) reset_first_low = cycle;
    if (rst_n === 1'b1 && reset_first_low >= 0 && reset_first_high < 0) reset_first_high = cycle;
    in_window = reset_first_low >= 0 && cycle >= reset_first_low + reset_entry_cycles &&
                (reset_first_high < 0 || cycle <= reset_first_high + 1);
    if (reset_first_low >= 0 && cycle == reset_first_low + 3) compute_checks = 1;

    if (compute_checks && $isunknown({activation_ready, weight_ready, result_valid}))
      fail($sformatf("cycle %0d: stream handshake outputs unknown: activation_ready %b weight_ready %b result_valid %b",
                     cycle, activation_ready, weight_ready, result_valid));
    if (in_window) begin
      check_count++;
      if (activation_ready !== 1'b0 || weight_ready !== 1'b0 || result_valid !== 1'b0)
        fail($sformatf("cycle %0d: compute domain in reset, activation_ready %b weight_ready %b result_valid %b",
                       cycle, activation_ready, weight_ready, result_valid));
    end

    // Count handshakes only once the domain has first been reset
    // Before the third edge after rst_n falls, the outputs hold the registers' start state, which the
    // interface leaves undefined, and a gate-level run from a random or all-ones start shows it.
    weight_taken = compute_checks && weight_valid && weight_ready === 1'b1;
    activation_taken = compute_checks && activation_valid && activation_ready === 1'b1;
    result_taken = compute_checks && result_valid === 1'b1 && result_ready;

    // result stream rules
    if (result_waiting && rst_n === 1'b1 && (reset_first_high < 0 || cycle > reset_first_high + 1)) begin
      check_count++;
      if (result_valid !== 1'b1) fail($sformatf("cycle %0d: result_valid withdrawn before the beat was taken", cycle));
      else if (result_data !== result_held) fail($sformatf("cycle %0d: result_data changed before the beat was taken", cycle));
    end
    result_waiting = result_valid === 1'b1 && !result_ready && rst_n === 1'b1;
    result_held = result_data;
    if (compute_checks && result_valid === 1'b1 && offered_since < 0) offered_since = cycle;

    if (result_taken) begin
      result_beats_taken++;
      result_offered_cycle.push_back(offered_since);
      offered_since = -1;
      if (model.expected_beats.size() == 0) begin
        fail($sformatf("cycle %0d: result beat %h with none expected", cycle, result_data));
      end else begin
        expected = model.expected_beats.pop_front();
        known = model.expected_known.pop_front();
        tag = model.expected_tags.pop_front();
        for (int lane = 0; lane < 4; lane++)
          if (known[lane]) begin
            check_count++;
            if (result_data[32*lane +: 32] !== expected[32*lane +: 32])
              fail($sformatf("cycle %0d: %s: got %h, expected %h", cycle, model.tag_text(tag, lane),
                             result_data[32*lane +: 32], expected[32*lane +: 32]));
          end
      end
    end

    if (weight_taken) begin
      weight_beats_taken++;
      weight_taken_cycle.push_back(cycle);
      void'(model.weight_queue.pop_front());
    end
    if (activation_taken) begin
      activation_beats_taken++;
      activation_taken_cycle.push_back(cycle);
      void'(model.activation_queue.pop_front());
    end

    // first result beat exactly so many cycles after the watched activation beat
    if (latency_armed && activation_taken && activation_beats_taken == latency_beat) begin
      latency_start = cycle;
      latency_armed = 0;
    end else if (latency_start >= 0) begin
      check_count++;
      if (cycle < latency_start + latency_cycles) begin
        if (result_valid !== 1'b0) begin
          fail($sformatf("cycle %0d: result offered %0d cycles after the last activation beat, expected %0d",
                         cycle, cycle - latency_start, latency_cycles));
          latency_start = -1;
        end
      end else begin
        if (result_valid !== 1'b1)
          fail($sformatf("cycle %0d: no result offered %0d cycles after the last activation beat (cycle %0d)",
                         cycle, latency_cycles, latency_start));
        else latency_checked++;
        latency_start = -1;
      end
    end

    if (trace)
      $display("cycle %0d: rst_n %b weight %b%b activation %b%b result %b%b %h", cycle, rst_n, weight_valid, weight_ready,
               activation_valid, activation_ready, result_valid, result_ready, result_data);
  endtask

  task automatic compute_drive();
    logic [255:0] garbage;
    for (int word = 0; word < 4; word++) garbage[64*word +: 64] = stream_word();
    if (flush_request) begin
      model.weight_queue.delete();
      model.activation_queue.delete();
      weight_valid = 1'b0;
      activation_valid = 1'b0;
      weight_taken = 0;
      activation_taken = 0;
      flush_request = 0;
    end

    // keep an offered beat until it is taken
    if (!(weight_valid && !weight_taken)) begin
      if (model.weight_queue.size() > 0 && !weight_hold && stream_draw(100) >= weight_gap_percent) begin
        weight_valid = 1'b1;
        weight_data = model.weight_queue[0];
      end else begin
        weight_valid = 1'b0;
        weight_data = garbage[127:0];
      end
    end
    if (!(activation_valid && !activation_taken)) begin
      if (model.activation_queue.size() > 0 && !activation_hold && stream_draw(100) >= activation_gap_percent) begin
        activation_valid = 1'b1;
        activation_data = model.activation_queue[0];
      end else begin
        activation_valid = 1'b0;
        activation_data = garbage;
      end
    end
    result_ready = stream_draw(100) < result_ready_percent;
  endtask

  // Sample in the middle of the cycle. Inputs change a quarter period after
  // the rising edge, so that no register behind a clock gate takes a new value early.
  initial begin
    forever begin
      @(negedge clk);
      compute_sample();
      @(posedge clk);
      #(clk_period / 4.0);
      compute_drive();
    end
  end

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // fabric clock domain: AHB-Lite master

  bit ahb_in_data_phase = 0;
  logic [11:0] ahb_data_address = '0;
  bit ahb_aborted = 0;
  bit fabric_checks = 0;
  int hclk_cycle = 0;

  task automatic hclk_drive_point();
    @(posedge hclk);
    #(hclk_period / 4.0);
  endtask

  task automatic hclk_idle(input int count);
    repeat (count) hclk_drive_point();
  endtask

  // an idle bus gets zero-wait OKAY
  always @(negedge hclk) begin
    hclk_cycle++;
    if (hresetn !== 1'b1) fabric_checks = 0;
    if (fabric_checks) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("hclk cycle %0d: ahb_hreadyout %b ahb_hresp %b", hclk_cycle, ahb_hreadyout, ahb_hresp));
      else if (!ahb_in_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("hclk cycle %0d: no transfer pending but ahb_hreadyout %b ahb_hresp %b", hclk_cycle,
                       ahb_hreadyout, ahb_hresp));
    end
  end

  // Every transfer runs in the one process below, which the callers wake
  // through ahb_request. This keeps a single copy of the bus sequence.
  bit ahb_request = 0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  logic [1:0] request_type;
  logic [31:0] reply_data;
  bit reply_error;
  int reply_waits;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, input logic [1:0] transfer_type,
                              output logic [31:0] read_data, output bit error, output int waits);
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_size = size;
    request_type = transfer_type;
    ahb_request = 1;
    wait (ahb_request == 0);
    read_data = reply_data;
    error = reply_error;
    waits = reply_waits;
  endtask

  initial begin
    forever begin
      wait (ahb_request == 1);
      ahb_execute();
      ahb_request = 0;
    end
  end

  // one transfer, entered and left at a drive point
  task automatic ahb_execute();
    bit accepted, error_first, write, error;
    logic [11:0] address;
    int waits;
    write = request_write;
    address = request_address;
    reply_data = 'x;
    reply_error = 0;
    reply_waits = 0;
    error = 0;
    waits = 0;
    ahb_aborted = 0;

    // address phase
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = request_type;
    ahb_hwrite = write;
    ahb_hsize = request_size;
    accepted = 0;
    while (!accepted) begin
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        ahb_abort();
        return;
      end
      accepted = ahb_hready === 1'b1;
      hclk_drive_point();
    end

    // data phase
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = 12'(bus_word());
    ahb_hwdata = write ? request_data : bus_word();
    ahb_data_address = address;
    ahb_in_data_phase = 1;
    error_first = 0;
    forever begin
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        ahb_abort();
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        reply_data = ahb_hrdata;
        error = ahb_hresp === 1'b1;
        if (error && !error_first) fail($sformatf("ERROR response to %h without its first cycle", address));
        if (!error && error_first) fail($sformatf("ERROR response to %h completed as OKAY", address));
        break;
      end
      if (ahb_hreadyout !== 1'b0) fail($sformatf("ahb_hreadyout is %b in the data phase of %h", ahb_hreadyout, address));
      if (error_first) fail($sformatf("ERROR response to %h longer than two cycles", address));
      error_first = ahb_hresp === 1'b1;
      waits++;
      if (waits > 200) begin
        fail($sformatf("transfer to %h still waiting after %0d cycles", address, waits));
        break;
      end
      hclk_drive_point();
    end
    hclk_drive_point();
    ahb_in_data_phase = 0;
    reply_error = error;
    reply_waits = waits;
  endtask

  task automatic ahb_abort();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_in_data_phase = 0;
    ahb_aborted = 1;
  endtask

  int last_read_waits = 0;

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    ahb_transfer(1, address, data, 3'd2, HTRANS_NONSEQ, unused, error, waits);
    check_count++;
    if (error) fail($sformatf("write of %h to %h answered ERROR", data, address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    ahb_transfer(0, address, 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits);
    last_read_waits = waits;
    check_count++;
    if (error) fail($sformatf("read of %h answered ERROR", address));
    if ($isunknown(data)) fail($sformatf("read of %h returned %h", address, data));
  endtask

  task automatic ahb_command(output bit error, output int waits);
    logic [31:0] unused;
    ahb_transfer(1, ADDRESS_COMMAND, bus_word(), 3'd2, HTRANS_NONSEQ, unused, error, waits);
  endtask

  // two reads with the second address phase in the first one's data phase
  task automatic ahb_read_pair(input logic [11:0] first, input logic [11:0] second, output logic [31:0] first_data,
                               output logic [31:0] second_data, output int waits);
    ahb_hsel = 1'b1;
    ahb_haddr = first;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    do @(negedge hclk); while (ahb_hready !== 1'b1);
    hclk_drive_point();

    ahb_haddr = second;
    ahb_in_data_phase = 1;
    waits = 0;
    do begin
      @(negedge hclk);
      if (ahb_hready !== 1'b1) waits++;
    end while (ahb_hready !== 1'b1 && waits < 20);
    first_data = ahb_hrdata;
    check_count++;
    if (ahb_hresp !== 1'b0) fail($sformatf("read of %h answered ERROR", first));
    hclk_drive_point();

    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    do begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1) waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 40);
    second_data = ahb_hrdata;
    check_count++;
    if (ahb_hresp !== 1'b0) fail($sformatf("read of %h answered ERROR", second));
    hclk_drive_point();
    ahb_in_data_phase = 0;
  endtask

  // three reads back to back, each address phase in the data phase of the one before
  task automatic ahb_read_sequence(input logic [11:0] addresses[3], input logic [2:0] sizes[3],
                                   output logic [31:0] data[3]);
    int waits;
    ahb_hsel = 1'b1;
    ahb_haddr = addresses[0];
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize = sizes[0];
    do @(negedge hclk); while (ahb_hready !== 1'b1);
    hclk_drive_point();

    ahb_in_data_phase = 1;
    for (int index = 0; index < 3; index++) begin
      if (index < 2) begin
        ahb_haddr = addresses[index + 1];
        ahb_hsize = sizes[index + 1];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
      end
      waits = 0;
      do begin
        @(negedge hclk);
        if (ahb_hready !== 1'b1) waits++;
      end while (ahb_hready !== 1'b1 && waits < 20);
      data[index] = ahb_hrdata;
      check_count++;
      if (ahb_hresp !== 1'b0 || waits != 0)
        fail($sformatf("read of size %0d at %h: hresp %b after %0d wait states, expected OKAY after 0", sizes[index],
                       addresses[index], ahb_hresp, waits));
      hclk_drive_point();
    end
    ahb_hsize = 3'd2;
    ahb_in_data_phase = 0;
  endtask

  // ------------------------------------------------------------------
  // layer commands

  int commands_issued = 0;
  int done_count = 0;

  task automatic read_done();
    logic [31:0] value;
    int delta;
    ahb_read(ADDRESS_DONE, value);
    delta = (int'(value[15:0]) - done_count) & 16'hFFFF;
    done_count += delta;
    if (done_count > commands_issued)
      fail($sformatf("DONE reads %0d after %0d commands", value[15:0], commands_issued));
  endtask

  task automatic read_status(output bit in_reset, output bit busy, output int queued);
    logic [31:0] value;
    ahb_read(ADDRESS_STATUS, value);
    in_reset = value[0];
    busy = value[1];
    queued = value[3:2];
  endtask

  task automatic issue_next();
    bit error;
    int waits;
    ahb_write(ADDRESS_LAYER, model.pending_layer_word[0]);
    ahb_write(ADDRESS_TILES, model.pending_layer_tiles[0]);
    ahb_command(error, waits);
    check_count++;
    if (error) fail($sformatf("command %0d (LAYER %h, TILES %0d) answered ERROR", commands_issued,
                              model.pending_layer_word[0], model.pending_layer_tiles[0]));
    if (waits > 12) fail($sformatf("command %0d answered after %0d wait states", commands_issued, waits));
    commands_issued++;
    void'(model.pending_layer_word.pop_front());
    void'(model.pending_layer_tiles.pop_front());
  endtask

  // send every pending command, wait for DONE and for the expected beats
  task automatic run_layers(input int limit_cycles);
    int start;
    bit in_reset, busy;
    int queued;
    start = cycle;
    while (model.pending_layer_word.size() > 0 && cycle - start < limit_cycles) begin
      if (commands_issued - done_count < 2) issue_next();
      else read_done();
    end
    while (done_count < commands_issued && cycle - start < limit_cycles) begin
      hclk_idle(4);
      read_done();
    end
    while (model.expected_beats.size() > 0 && cycle - start < limit_cycles) hclk_idle(4);
    if (cycle - start >= limit_cycles) begin
      fail($sformatf("layers not finished after %0d cycles: %0d commands waiting, DONE %0d of %0d, %0d weight, %0d activation and %0d result beats outstanding",
                     limit_cycles, model.pending_layer_word.size(), done_count, commands_issued, model.weight_queue.size(),
                     model.activation_queue.size(), model.expected_beats.size()));
      return;
    end

    // STATUS follows within 16 hclk cycles
    hclk_idle(16);
    read_status(in_reset, busy, queued);
    check_count++;
    if (in_reset || busy || queued != 0)
      fail($sformatf("STATUS after the last layer: in_reset %b busy %b queued %0d", in_reset, busy, queued));
    if (model.weight_queue.size() != 0 || model.activation_queue.size() != 0)
      fail($sformatf("%0d weight and %0d activation beats not taken", model.weight_queue.size(), model.activation_queue.size()));
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic wait_out_of_reset();
    bit in_reset, busy;
    int queued, polls;
    logic [31:0] value;
    polls = 0;
    do begin
      read_status(in_reset, busy, queued);
      polls++;
    end while (in_reset && polls < 40);
    check_count++;
    if (in_reset) fail("STATUS.in_reset still set 40 reads after the compute reset");
    if (busy || queued != 0) fail($sformatf("STATUS after the compute reset: busy %b queued %0d", busy, queued));
    ahb_read(ADDRESS_DONE, value);
    expect_equal("DONE after the compute reset", value[15:0], 0);
  endtask

  // forget the model, the queues and the counts of a compute reset
  task automatic compute_reset_cleanup();
    wait (reset_first_low >= 0);
    while (cycle < reset_first_low + 5) @(negedge clk);
    model.clear_plan();
    activation_taken_cycle.delete();
    weight_taken_cycle.delete();
    result_offered_cycle.delete();
    activation_beats_taken = 0;
    weight_beats_taken = 0;
    result_beats_taken = 0;
    commands_issued = 0;
    done_count = 0;
    offered_since = -1;
    model.forget();
  endtask

  // assert rst_n now, release it on a clk drive point
  task automatic compute_reset(input int low_cycles);
    reset_first_low = -1;
    reset_first_high = -1;
    rst_n = 1'b0;
    flush_request = 1;
    compute_reset_cleanup();
    clk_cycles(low_cycles);
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    compute_reset_cleanup();
    clk_cycles(8);
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    hclk_idle(4);
    hresetn = 1'b1;
    fabric_checks = 1;
    wait_out_of_reset();
  endtask

  // ------------------------------------------------------------------
  // handshake outputs around an asynchronous rst_n

  bit edge_watch = 0;
  bit reset_watch = 0;
  realtime last_clk_rise = 0.0;
  int edges_after_fall = 0;
  int edges_after_rise = 0;
  real watch_points[6] = '{0.01, 0.15, 0.35, 0.55, 0.75, 0.98};

  always @(posedge clk) begin
    last_clk_rise = $realtime;
    if (reset_watch) begin
      if (rst_n !== 1'b1) edges_after_fall++;
      else if (edges_after_fall > 0) edges_after_rise++;
    end
  end

  // any change away from a rising edge of clk
  always @(activation_ready or weight_ready or result_valid)
    if (edge_watch && $realtime != last_clk_rise)
      fail($sformatf("cycle %0d: handshake outputs changed %0.3f ns after the clk edge: activation_ready %b weight_ready %b result_valid %b",
                     cycle, $realtime - last_clk_rise, activation_ready, weight_ready, result_valid));

  // The outputs are sampled just after each edge and at five points up to
  // 14 ps before the next. From the third edge after rst_n falls until the third
  // after it rises, the domain is in reset and all three must be low.
  always @(posedge clk) begin
    logic [2:0] at_edge, now;
    bit held_low;
    if (edge_watch) begin
      for (int point = 0; point < 6; point++) begin
        #(clk_period * (watch_points[point] - (point == 0 ? 0.0 : watch_points[point - 1])));
        now = {activation_ready, weight_ready, result_valid};
        held_low = reset_watch && edges_after_fall >= 3 && edges_after_rise < 3;
        if (point == 0) at_edge = now;
        check_count++;
        if (now !== at_edge)
          fail($sformatf("cycle %0d: handshake outputs %b at %0.0f%% of the cycle, %b just after the edge", cycle, now,
                         100.0 * watch_points[point], at_edge));
        if (held_low && now !== 3'b000)
          fail($sformatf("cycle %0d: edge %0d after rst_n fell, edge %0d after it rose: activation_ready, weight_ready, result_valid %b, expected 000",
                         cycle, edges_after_fall, edges_after_rise, now));
      end
    end
  end

  // ------------------------------------------------------------------
  // timing records

  function automatic int tile_first_result(input int tile);
    if (model.tile_result_start[tile] < 0 || model.tile_result_start[tile] >= result_offered_cycle.size()) return -1;
    return result_offered_cycle[model.tile_result_start[tile]];
  endfunction

  function automatic int tile_last_activation(input int tile);
    if (model.tile_activation_end[tile] > activation_taken_cycle.size()) return -1;
    return activation_taken_cycle[model.tile_activation_end[tile] - 1];
  endfunction

  // ------------------------------------------------------------------
  // tests

  // registers, ERROR responses and the queue limit
  task automatic test_registers();
    logic [31:0] value;
    bit error, in_reset, busy;
    int waits, queued;
    $display("registers: ID, reset values, access rules, ERROR responses");
    ahb_read(ADDRESS_ID, value);
    expect_equal("ID", value, ID_WORD);
    ahb_read(ADDRESS_LAYER, value);
    expect_equal("LAYER after reset", value, 0);
    ahb_read(ADDRESS_TILES, value);
    expect_equal("TILES after reset", value, 0);

    // fields of LAYER and TILES
    ahb_write(ADDRESS_LAYER, 32'hFFFF_FFFF);
    ahb_read(ADDRESS_LAYER, value);
    expect_equal("LAYER fields after writing ones", value & 32'h0000_073F, 32'h0000_073F);
    ahb_write(ADDRESS_LAYER, 32'h0000_0000);
    ahb_read(ADDRESS_LAYER, value);
    expect_equal("LAYER fields after writing zeros", value & 32'h0000_073F, 0);
    ahb_write(ADDRESS_LAYER, 32'h0000_0525);
    ahb_read(ADDRESS_LAYER, value);
    expect_equal("LAYER", value & 32'h0000_073F, 32'h0000_0525);
    ahb_write(ADDRESS_TILES, 32'hFFFF_ABCD);
    ahb_read(ADDRESS_TILES, value);
    expect_equal("TILES", value & 32'h0000_FFFF, 32'h0000_ABCD);

    // read-only and unused offsets
    ahb_write(ADDRESS_ID, 32'h1234_5678);
    ahb_read(ADDRESS_ID, value);
    expect_equal("ID after a write", value, ID_WORD);
    ahb_write(ADDRESS_DONE, 32'h0000_0055);
    ahb_read(ADDRESS_DONE, value);
    expect_equal("DONE after a write", value[15:0], 0);
    ahb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    ahb_read(ADDRESS_STATUS, value);
    expect_equal("STATUS after a write", value[3:0], 0);
    ahb_write(12'h018, 32'hFFFF_FFFF);
    ahb_read(12'h018, value);
    expect_equal("unused offset 0x18", value, 0);
    ahb_read(12'h01C, value);
    expect_equal("unused offset 0x1C", value, 0);

    // only address bits 4:2 decode
    ahb_read(12'h020, value);
    expect_equal("ID at 0x020", value, ID_WORD);
    ahb_read(12'hFE4, value);
    expect_equal("LAYER at 0xFE4", value & 32'h0000_073F, 32'h0000_0525);

    // a byte read returns the whole word, other sizes get the two-cycle ERROR and change nothing
    ahb_transfer(0, ADDRESS_ID, 32'h0, 3'd0, HTRANS_NONSEQ, value, error, waits);
    check_count++;
    if (error || waits != 0) fail($sformatf("byte read: error %b after %0d wait states, expected OKAY after 0", error, waits));
    expect_equal("ID by a byte read", value, ID_WORD);
    ahb_transfer(0, ADDRESS_ID, 32'h0, 3'd3, HTRANS_NONSEQ, value, error, waits);
    check_count++;
    if (!error || waits != 1) fail($sformatf("doubleword read: error %b after %0d wait states, expected ERROR after 1", error, waits));
    ahb_transfer(1, ADDRESS_LAYER, 32'h0000_0001, 3'd1, HTRANS_NONSEQ, value, error, waits);
    check_count++;
    if (!error || waits != 1) fail($sformatf("halfword write: error %b after %0d wait states, expected ERROR after 1", error, waits));
    ahb_transfer(1, ADDRESS_TILES, 32'h0000_0001, 3'd3, HTRANS_SEQ, value, error, waits);
    check_count++;
    if (!error || waits != 1) fail($sformatf("doubleword write: error %b after %0d wait states, expected ERROR after 1", error, waits));
    ahb_read(ADDRESS_LAYER, value);
    expect_equal("LAYER after a refused halfword write", value & 32'h0000_073F, 32'h0000_0525);
    ahb_read(ADDRESS_TILES, value);
    expect_equal("TILES after a refused doubleword write", value & 32'h0000_FFFF, 32'h0000_ABCD);

    // IDLE and BUSY transfers, and transfers without hsel or hready, do nothing
    ahb_transfer(1, ADDRESS_LAYER, 32'h0000_0001, 3'd2, HTRANS_IDLE, value, error, waits);
    check_count++;
    if (error || waits != 0) fail("IDLE transfer not answered with zero-wait OKAY");
    ahb_transfer(1, ADDRESS_LAYER, 32'h0000_0002, 3'd2, HTRANS_BUSY, value, error, waits);
    check_count++;
    if (error || waits != 0) fail("BUSY transfer not answered with zero-wait OKAY");
    ahb_hsel = 1'b0;
    ahb_haddr = ADDRESS_LAYER;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    hclk_drive_point();
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = 32'h0000_0003;
    hclk_drive_point();
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_stall = 1'b1;
    hclk_drive_point();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_stall = 1'b0;
    ahb_hwdata = 32'h0000_0004;
    hclk_drive_point();
    ahb_read(ADDRESS_LAYER, value);
    expect_equal("LAYER after IDLE, BUSY, unselected and stalled writes", value & 32'h0000_073F, 32'h0000_0525);

    // a read in the data phase of a write to the same register
    ahb_hsel = 1'b1;
    ahb_haddr = ADDRESS_TILES;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    do @(negedge hclk); while (ahb_hready !== 1'b1);
    hclk_drive_point();
    ahb_hwdata = 32'h0000_1357;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_in_data_phase = 1;
    do @(negedge hclk); while (ahb_hready !== 1'b1);
    check_count++;
    if (ahb_hresp !== 1'b0) fail("pipelined write answered ERROR");
    hclk_drive_point();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    do @(negedge hclk); while (ahb_hreadyout !== 1'b1);
    expect_equal("TILES read right behind its write", ahb_hrdata & 32'h0000_FFFF, 32'h0000_1357);
    hclk_drive_point();
    ahb_in_data_phase = 0;

    // invalid layers are refused
    check_invalid_layer(layer_word(0, 0, 1, 1), 1, "pairs 0");
    check_invalid_layer(layer_word(33, 0, 1, 1), 1, "pairs 33");
    check_invalid_layer(layer_word(63, 0, 1, 1), 1, "pairs 63");
    check_invalid_layer(layer_word(17, 1, 1, 1), 1, "dense with pairs 17");
    check_invalid_layer(layer_word(4, 0, 1, 1), 0, "tiles 0");

    // two layers queue, the third is refused
    ahb_write(ADDRESS_LAYER, layer_word(32, 0, 1, 1));
    ahb_write(ADDRESS_TILES, 1);
    ahb_command(error, waits);
    check_count++;
    if (error || waits > 12) fail($sformatf("sparse K = 512 layer: error %b after %0d wait states", error, waits));
    ahb_write(ADDRESS_LAYER, layer_word(16, 1, 1, 1));
    ahb_write(ADDRESS_TILES, 16'hFFFF);
    ahb_command(error, waits);
    check_count++;
    if (error || waits > 12) fail($sformatf("dense K = 256 layer of 65,535 tiles: error %b after %0d wait states", error, waits));
    ahb_write(ADDRESS_LAYER, layer_word(1, 0, 1, 1));
    ahb_write(ADDRESS_TILES, 1);
    ahb_command(error, waits);
    check_count++;
    if (!error) fail("third layer queued while two layers were queued");
    hclk_idle(16);
    read_status(in_reset, busy, queued);
    check_count++;
    if (in_reset || !busy || queued != 2) fail($sformatf("STATUS with two layers queued: in_reset %b busy %b queued %0d", in_reset, busy, queued));

    // a compute reset discards both
    compute_reset(6);
    hclk_drive_point();
    wait_out_of_reset();
  endtask

  task automatic check_invalid_layer(input logic [31:0] word, input int tiles, input string what);
    bit error;
    int waits;
    ahb_write(ADDRESS_LAYER, word);
    ahb_write(ADDRESS_TILES, tiles);
    ahb_command(error, waits);
    check_count++;
    if (!error) fail($sformatf("invalid layer (%s) queued", what));
    if (waits > 12) fail($sformatf("invalid layer (%s) answered after %0d wait states", what, waits));
  endtask

  // one sparse layer with values whose sums are known in closed form
  task automatic test_smoke();
    logic [7:0] weight_codes[TILE_COUNT][COLUMNS];
    logic [7:0] activation_codes[PIXELS];
    logic [7:0] integer_codes[8] = '{8'h38, 8'h40, 8'h44, 8'h48, 8'h4A, 8'h4C, 8'h4E, 8'h50};
    logic [31:0] expected;
    int first;
    test_registers();

    $display("smoke: one sparse layer of K = 32, weights (c + 1) x 2^(i - 3), activations p + 1");
    for (int tile = 0; tile < TILE_COUNT; tile++)
      for (int column = 0; column < COLUMNS; column++)
        weight_codes[tile][column] = integer_codes[column] + 8'(8 * (tile - 3));
    for (int pixel = 0; pixel < PIXELS; pixel++) activation_codes[pixel] = integer_codes[pixel];
    model.stage_uniform(2, 0, 1, weight_codes, activation_codes);
    first = model.expected_beats.size();
    model.commit(2, 0, 1, 1, 1);

    // the model against the closed form 16 x w x a
    for (int pixel = 0; pixel < PIXELS; pixel++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        expected = fp32_bits(longint'(16 * (channel % COLUMNS + 1) * (pixel + 1)) << (18 + channel / COLUMNS - 3), 0);
        check_count++;
        if (model.expected_beats[first + 8 * pixel + channel / 4][32 * (channel % 4) +: 32] !== expected)
          fail($sformatf("bench: model gives %h for pixel %0d channel %0d, closed form %h",
                         model.expected_beats[first + 8 * pixel + channel / 4][32 * (channel % 4) +: 32], pixel, channel, expected));
      end

    // beats offered before any layer is queued are not taken
    clk_cycles(100);
    check_count++;
    if (weight_beats_taken != 0 || activation_beats_taken != 0)
      fail($sformatf("%0d weight and %0d activation beats taken before any layer was queued", weight_beats_taken,
                     activation_beats_taken));
    hclk_drive_point();
    run_layers(4000);
  endtask

  // layers of the model's committed cases
  localparam int CASE_WEIGHTS = 8192;
  localparam int CASE_ACTIVATIONS = 2048;
  localparam int CASE_RESULTS = 2048;
  logic [63:0] case_layers[64];
  logic [127:0] case_weights[CASE_WEIGHTS];
  logic [255:0] case_activations[CASE_ACTIVATIONS];
  logic [127:0] case_results[CASE_RESULTS];

  task automatic compare_with_case(input int first, input int case_first, input int count, input string file);
    for (int beat = 0; beat < count; beat++) begin
      check_count++;
      if (model.expected_beats[first + beat] !== case_results[case_first + beat]) begin
        fail($sformatf("bench: result beat %0d of %s is %h, the bench model gives %h", case_first + beat, file,
                       case_results[case_first + beat], model.expected_beats[first + beat]));
        break;
      end
    end
  endtask

  task automatic test_cases();
    int layers, weights, activations, results, weight_index, activation_index, result_index;
    int pairs, tiles, first;
    bit dense, clear, drain;
    for (int index = 0; index < 64; index++) case_layers[index] = '0;
    $readmemh("tests/cases/top_layers.hex", case_layers);
    $readmemh("tests/cases/top_weights.hex", case_weights);
    $readmemh("tests/cases/top_activations.hex", case_activations);
    $readmemh("tests/cases/top_results.hex", case_results);
    layers = case_layers[0][63:48];
    weights = case_layers[0][47:32];
    activations = case_layers[0][31:16];
    results = case_layers[0][15:0];
    $display("cases: %0d layers, %0d weight, %0d activation and %0d result beats from tests/cases", layers, weights,
             activations, results);
    check_count++;
    if (layers == 0 || layers > 63 || weights > CASE_WEIGHTS || activations > CASE_ACTIVATIONS || results > CASE_RESULTS) begin
      fail("tests/cases/top_layers.hex is missing or malformed");
      return;
    end

    weight_index = 0;
    activation_index = 0;
    result_index = 0;
    for (int layer = 1; layer <= layers; layer++) begin
      pairs = case_layers[layer][5:0];
      dense = case_layers[layer][8];
      clear = case_layers[layer][9];
      drain = case_layers[layer][10];
      tiles = case_layers[layer][47:32];
      $display("cases: layer %0d, pairs %0d, dense %b, clear %b, drain %b, tiles %0d", layer - 1, pairs, dense, clear,
               drain, tiles);
      for (int beat = 0; beat < 4 * 8 * pairs * (dense ? 2 : 1); beat++) model.stage_weights.push_back(case_weights[weight_index++]);
      for (int beat = 0; beat < tiles * 4 * pairs; beat++) model.stage_activations.push_back(case_activations[activation_index++]);
      first = model.expected_beats.size();
      model.commit(pairs, dense, clear, drain, tiles);
      compare_with_case(first, result_index, model.expected_beats.size() - first, "tests/cases/top_results.hex");
      result_index += model.expected_beats.size() - first;
    end
    check_count++;
    if (weight_index != weights || activation_index != activations || result_index != results)
      fail($sformatf("tests/cases counts differ: %0d/%0d weight, %0d/%0d activation, %0d/%0d result beats",
                     weight_index, weights, activation_index, activations, result_index, results));
    weight_gap_percent = 5;
    activation_gap_percent = 5;
    result_ready_percent = 90;
    run_layers(40000);
  endtask

  // random layers, sparse or mixed with dense
  task automatic test_random(input bit with_dense, input int weight_budget);
    int weight_beats, pairs, tiles, chain, dense_share;
    bit dense, clear, drain, first_layer;
    dense_share = with_dense ? 70 : 0;
    weight_beats = 0;
    first_layer = 1;
    weight_gap_percent = 10;
    activation_gap_percent = 10;
    result_ready_percent = 85;
    while (weight_beats < weight_budget) begin
      chain = model.draw(100) < 25 ? 2 + model.draw(3) : 1;
      for (int link = 0; link < chain; link++) begin
        dense = model.draw(100) < dense_share;
        pairs = model.draw(100) < 70 ? (dense ? 4 : 6) : (dense ? 16 : 32);
        pairs = 1 + model.draw(pairs);
        tiles = chain > 1 ? 1 : 1 + model.draw(3);
        clear = link == 0;
        drain = link == chain - 1;
        if (first_layer) clear = 1;
        first_layer = 0;
        $display("%s: layer %0d, pairs %0d, dense %b, clear %b, drain %b, tiles %0d", test_name, model.layers_committed, pairs,
                 dense, clear, drain, tiles);
        model.stage_random(pairs, dense, tiles, 20, 0);
        weight_beats += 4 * 8 * pairs * (dense ? 2 : 1);
        model.commit(pairs, dense, clear, drain, tiles);
      end
    end
    run_layers(60000);
  endtask

  // steady-state output tile interval of one layer
  task automatic measure_rate(input bit dense, input int tiles, input int steady_from, input int target,
                              input string figure);
    int interval, worst;
    model.stage_random(16, dense, tiles, 20, 0);
    model.commit(16, dense, 1, 1, tiles);
    run_layers(20000);
    worst = 0;
    for (int tile = 1; tile < tiles; tile++) begin
      interval = tile_first_result(tile) - tile_first_result(tile - 1);
      $display("%s: output tile %0d first offered in cycle %0d, %0d cycles after the one before", test_name, tile,
               tile_first_result(tile), interval);
      if (tile >= steady_from) begin
        check_count++;
        if (interval != target)
          fail($sformatf("output tile %0d came %0d cycles after the one before, expected %0d", tile, interval, target));
        if (interval > worst) worst = interval;
      end
    end
    $display("FIGURE %s %0d", figure, worst);
  endtask

  task automatic test_workload();
    $display("workload: sparse K = 256, 10 output tiles, streams always offered, result_ready high");
    measure_rate(0, 10, 3, 128, "output_tile_cycles");
  endtask

  task automatic test_dense_rate();
    $display("dense_rate: dense K = 256, 6 output tiles, streams always offered, result_ready high");
    measure_rate(1, 6, 2, 256, "dense_output_tile_cycles");
  endtask

  // A layer needs more than 4,096 output tiles to reach bit 12 of a count of
  // its tiles. This one does not drain, because 64 result beats a tile would
  // hold it to 64 cycles a tile instead of 8. Nothing clears after its first
  // tile, so every result of the draining layer after it sums all 4,099 tiles.
  localparam int LONG_TILES = 4097;

  task automatic test_long_layer();
    int first_tile, activation_before, weight_before, result_before, start, interval, slow;
    logic [31:0] value;
    $display("long_layer: sparse K = 16, one clearing output tile, then %0d output tiles without clear or drain",
             LONG_TILES);
    activation_before = activation_beats_taken;
    weight_before = weight_beats_taken;
    result_before = result_beats_taken;
    model.stage_integers(1, 1);
    model.commit(1, 0, 1, 0, 1);
    first_tile = model.tile_activation_end.size();
    model.stage_integers(1, LONG_TILES);
    model.commit(1, 0, 0, 0, LONG_TILES);
    start = cycle;
    hclk_drive_point();
    run_layers(8 * LONG_TILES + 4000);
    $display("long_layer: %0d output tiles done after %0d cycles, the activations of output tile 4,096 taken in cycles %0d to %0d",
             LONG_TILES + 1, cycle - start, activation_taken_cycle[model.tile_activation_end[first_tile + 4094]],
             tile_last_activation(first_tile + 4095));

    // beat counts and completion
    check_count++;
    if (activation_beats_taken - activation_before != 4 * (LONG_TILES + 1) || weight_beats_taken - weight_before != 64 ||
        result_beats_taken != result_before)
      fail($sformatf("long_layer: %0d activation, %0d weight and %0d result beats, expected %0d, 64 and none",
                     activation_beats_taken - activation_before, weight_beats_taken - weight_before,
                     result_beats_taken - result_before, 4 * (LONG_TILES + 1)));
    ahb_read(ADDRESS_DONE, value);
    expect_equal("DONE after the long layer", value[15:0], 16'(commands_issued));

    // one output tile every 8 cycles from the fourth tile on
    slow = 0;
    for (int tile = first_tile + 3; tile < first_tile + LONG_TILES; tile++) begin
      interval = tile_last_activation(tile) - tile_last_activation(tile - 1);
      check_count++;
      if (interval != 8) begin
        slow++;
        if (slow <= 5) fail($sformatf("long_layer: activation tile %0d ended %0d cycles after the one before, expected 8",
                                      tile - first_tile, interval));
      end
    end

    // the engine takes nothing more, then chains the sums into a draining layer
    $display("long_layer: a draining layer of K = 32 offered with no layer queued, then queued");
    model.stage_integers(2, 1);
    model.commit(2, 0, 0, 1, 1);
    for (int pixel = 0; pixel < PIXELS; pixel++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_count++;
        if (!model.known[pixel][channel] || model.nan[pixel][channel] || model.sum[pixel][channel] % (64'sd1 << 18) != 0 ||
            model.sum[pixel][channel] >= (64'sd1 << 42) || model.sum[pixel][channel] <= -(64'sd1 << 42))
          fail($sformatf("bench: pixel %0d channel %0d sums to %0d x 2^-18, not an integer of FP32's precision", pixel,
                         channel, model.sum[pixel][channel]));
      end
    activation_before = activation_beats_taken;
    weight_before = weight_beats_taken;
    clk_cycles(200);
    check_count++;
    if (activation_beats_taken != activation_before || weight_beats_taken != weight_before)
      fail($sformatf("long_layer: %0d activation and %0d weight beats taken after the long layer with no layer queued",
                     activation_beats_taken - activation_before, weight_beats_taken - weight_before));
    hclk_drive_point();
    run_layers(4000);
    check_count++;
    if (result_beats_taken - result_before != TILE_BEATS)
      fail($sformatf("long_layer: %0d result beats, expected %0d", result_beats_taken - result_before, TILE_BEATS));
  endtask

  // first result exactly P x K/2 + 20 cycles after the last activation beat
  task automatic latency_case(input int pairs, input bit dense, input int tiles, input int late_tile_gap);
    int latency, start, tile_index, expected_first;
    latency = (dense ? 2 : 1) * 8 * pairs + 20;
    $display("latency: pairs %0d, dense %b, expecting %0d cycles", pairs, dense, latency);
    activation_hold = 1;
    model.stage_random(pairs, dense, tiles, 20, 0);
    tile_index = model.tile_activation_end.size();
    model.commit(pairs, dense, 1, 1, tiles);
    issue_next();

    // weights in, engine idle, then the activations at full rate
    start = cycle;
    while (model.weight_queue.size() > 0 && cycle - start < 5000) clk_cycles(1);
    clk_cycles(40);
    latency_beat = model.tile_activation_end[tile_index];
    latency_cycles = latency;
    latency_armed = 1;
    activation_hold = 0;
    if (tiles > 1) begin
      while (activation_beats_taken < model.tile_activation_end[tile_index] && cycle - start < 8000) clk_cycles(1);
      activation_hold = 1;
      while (latency_armed || latency_start >= 0) clk_cycles(1);
      clk_cycles(late_tile_gap);
      latency_beat = model.tile_activation_end[tile_index + 1];
      latency_armed = 1;
      activation_hold = 0;
    end
    start = cycle;
    while ((latency_armed || latency_start >= 0) && cycle - start < 5000) clk_cycles(1);
    if (latency_armed) fail("latency: the activation tile was not taken");
    hclk_drive_point();
    run_layers(10000);

    // the same from the records
    for (int tile = tile_index; tile < tile_index + tiles; tile++) begin
      expected_first = tile_last_activation(tile) + latency;
      check_count++;
      if (tile_first_result(tile) != expected_first)
        fail($sformatf("latency: first result of tile %0d offered in cycle %0d, expected %0d", tile,
                       tile_first_result(tile), expected_first));
    end
  endtask

  task automatic test_latency();
    int running_last, next_last;
    latency_case(1, 0, 1, 0);
    latency_case(16, 0, 1, 0);
    latency_case(32, 0, 1, 0);
    latency_case(1, 1, 1, 0);
    latency_case(16, 1, 1, 0);
    latency_case(4, 0, 2, 60);
    latency_case(8, 1, 2, 100);
    check_count++;
    if (latency_checked != 9) fail($sformatf("latency: %0d of 9 tiles checked cycle by cycle", latency_checked));

    // the next layer's weights load while a layer runs
    $display("latency: weights of the next layer taken while the layer before runs");
    model.stage_random(16, 0, 4, 20, 0);
    model.commit(16, 0, 1, 1, 4);
    model.stage_random(2, 0, 1, 20, 0);
    model.commit(2, 0, 1, 1, 1);
    run_layers(10000);
    running_last = result_offered_cycle[result_offered_cycle.size() - TILE_BEATS - 1];
    next_last = weight_taken_cycle[weight_taken_cycle.size() - 1];
    check_count++;
    if (next_last >= running_last)
      fail($sformatf("last weight beat of the second layer taken in cycle %0d, after the first layer's last result (cycle %0d)",
                     next_last, running_last));
  endtask

  // Staging holds eight output tiles. With no result taken the ninth waits in one
  // activation buffer and the tenth fills the other, so exactly ten tiles are taken.
  task automatic fill_staging();
    int start, stalls, moved, taken_before, taken_beats;
    $display("%s: result_ready low, 16 output tiles of K = 16 offered", test_name);
    result_ready_percent = 0;
    activation_gap_percent = 0;
    taken_before = activation_beats_taken;
    model.stage_random(1, 0, 16, 20, 0);
    model.commit(1, 0, 1, 1, 16);
    issue_next();
    start = cycle;
    stalls = 0;
    moved = activation_beats_taken;
    while (stalls < 300 && cycle - start < 20000) begin
      clk_cycles(1);
      stalls = activation_beats_taken == moved ? stalls + 1 : 0;
      moved = activation_beats_taken;
    end
    taken_beats = activation_beats_taken - taken_before;
    $display("%s: %0d activation beats (%0d tiles) taken before the engine stopped", test_name, taken_beats,
             taken_beats / 4);
    check_count++;
    if (taken_beats / 4 != 10)
      fail($sformatf("with no result taken, %0d activation beats were taken, expected the 10 tiles of 8 output tiles in staging and 2 in the buffers",
                     taken_beats));
    result_ready_percent = 100;
    hclk_drive_point();
    run_layers(10000);
  endtask

  // gaps on all three streams
  task automatic test_backpressure();
    int first_tile, expected_first, interval, loss, stalls, start, finish, ideal;
    $display("backpressure: activation gaps with result_ready high, each tile against its start rule");
    activation_hold = 1;
    first_tile = model.tile_activation_end.size();
    model.stage_random(16, 0, 6, 20, 0);
    model.commit(16, 0, 1, 1, 6);
    issue_next();
    while (model.weight_queue.size() > 0) clk_cycles(1);
    clk_cycles(40);
    activation_gap_percent = 40;
    activation_hold = 0;
    hclk_drive_point();
    run_layers(10000);
    loss = 0;
    for (int tile = first_tile; tile < first_tile + 6; tile++) begin
      expected_first = tile_last_activation(tile) + 128 + 20;
      if (tile > first_tile && tile_first_result(tile - 1) + 128 > expected_first)
        expected_first = tile_first_result(tile - 1) + 128;
      check_count++;
      if (tile_first_result(tile) != expected_first)
        fail($sformatf("backpressure: tile %0d first offered in cycle %0d, expected %0d from its last activation beat in cycle %0d",
                       tile, tile_first_result(tile), expected_first, tile_last_activation(tile)));
      if (tile > first_tile) begin
        interval = tile_first_result(tile) - tile_first_result(tile - 1);
        loss += interval - 128;
        $display("backpressure: tile %0d after %0d cycles, last activation beat in cycle %0d", tile - first_tile, interval,
                 tile_last_activation(tile));
      end
    end
    $display("backpressure: 40%% activation gaps cost %0d cycles over 5 tile intervals", loss);

    // results held back until the staging is full
    fill_staging();

    // everything random
    $display("backpressure: random gaps on weights and activations, random result_ready");
    weight_gap_percent = 50;
    activation_gap_percent = 50;
    result_ready_percent = 40;
    start = cycle;
    stalls = 0;
    ideal = 0;
    for (int layer = 0; layer < 6; layer++) begin
      model.stage_random(layer % 2 ? 4 : 16, layer == 3, 1 + layer % 3, 20, 0);
      model.commit(layer % 2 ? 4 : 16, layer == 3, 1, layer != 4, 1 + layer % 3);
      ideal += (1 + layer % 3) * (layer == 3 ? 2 : 1) * 8 * (layer % 2 ? 4 : 16);
    end
    model.stage_random(2, 0, 12, 20, 0);
    model.commit(2, 0, 1, 1, 12);
    ideal += 12 * 16;
    run_layers(60000);
    finish = cycle;
    $display("backpressure: %0d cycles for layers whose passes need %0d", finish - start, ideal);
    $display("FIGURE backpressure_cycles %0d", finish - start);
  endtask

  // chained layers to both bounds and back, from the model's plan
  task automatic test_saturation();
    logic [111:0] plan[64];
    logic [127:0] results[TILE_BEATS];
    logic [7:0] weight_codes[TILE_COUNT][COLUMNS];
    logic [7:0] activation_codes[PIXELS];
    int layers, first;
    for (int index = 0; index < 64; index++) plan[index] = '0;
    $readmemh("tests/cases/saturation_layers.hex", plan);
    $readmemh("tests/cases/saturation_results.hex", results);
    layers = plan[0];
    check_count++;
    if (layers < 3 || layers > 63) begin
      fail("tests/cases/saturation_layers.hex is missing or malformed");
      return;
    end
    $display("saturation: %0d chained sparse layers of K = 512 from tests/cases/saturation_layers.hex", layers);
    for (int layer = 1; layer <= layers; layer++) begin
      for (int tile = 0; tile < TILE_COUNT; tile++)
        for (int column = 0; column < COLUMNS; column++)
          weight_codes[tile][column] = tile < 4 ? plan[layer][39:32] : plan[layer][47:40];
      for (int pixel = 0; pixel < PIXELS; pixel++) activation_codes[pixel] = plan[layer][48 + 8 * pixel +: 8];
      model.stage_uniform(plan[layer][5:0], 0, 1, weight_codes, activation_codes);
      first = model.expected_beats.size();
      model.commit(plan[layer][5:0], 0, plan[layer][9], plan[layer][10], 1);
    end
    check_count++;
    if (model.expected_beats.size() != TILE_BEATS) fail($sformatf("saturation: the plan drains %0d beats", model.expected_beats.size()));
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      check_count++;
      if (model.expected_beats[beat] !== results[beat]) begin
        fail($sformatf("bench: beat %0d of tests/cases/saturation_results.hex is %h, the bench model gives %h", beat,
                       results[beat], model.expected_beats[beat]));
        break;
      end
    end

    // the values that show each bound exactly
    expect_equal("model, pixel 0 of tile 0 back from the upper bound", model.expected_beats[0][31:0], 32'h407F_FFF0);
    expect_equal("model, pixel 0 of tile 7 back from the lower bound", model.expected_beats[7][127:96], 32'h4080_0000);
    expect_equal("model, pixel 1 of tile 0 back from the lower bound", model.expected_beats[8][31:0], 32'hC080_0000);
    run_layers(60000);
  endtask

  task automatic expect_nan_beat(input int index, input string what);
    check_count++;
    if (model.expected_beats[index] !== {4{FP32_NAN}})
      fail($sformatf("bench: model gives %h for beat %0d of a layer with %s", model.expected_beats[index], index, what));
  endtask

  // NaN codes and E4M3 extremes
  task automatic test_nan();
    logic [7:0] weight_codes[TILE_COUNT][COLUMNS];
    logic [7:0] activation_codes[PIXELS];
    logic [7:0] row_weights[2];
    logic [7:0] row_activations[PIXELS][2];
    logic [127:0] beat;
    int first;

    // 448 everywhere
    for (int tile = 0; tile < TILE_COUNT; tile++)
      for (int column = 0; column < COLUMNS; column++) weight_codes[tile][column] = 8'h7E;
    for (int pixel = 0; pixel < PIXELS; pixel++) activation_codes[pixel] = 8'h7E;
    activation_codes[5] = 8'hFE;
    activation_codes[6] = 8'h80;
    activation_codes[7] = 8'h01;
    model.stage_uniform(1, 0, 1, weight_codes, activation_codes);
    first = model.expected_beats.size();
    model.commit(1, 0, 1, 1, 1);
    expect_equal("model, 8 x 448 x 448", model.expected_beats[first][31:0], 32'h49C4_0000);
    expect_equal("model, 8 x 448 x -448", model.expected_beats[first + 40][31:0], 32'hC9C4_0000);
    expect_equal("model, 448 x -0", model.expected_beats[first + 48][31:0], 32'h0000_0000);
    expect_equal("model, 8 x 448 x 2^-9", model.expected_beats[first + 56][31:0], 32'h40E0_0000);

    // NaN weights in two channels, NaN activations in two pixels
    weight_codes[2][1] = 8'h7F;
    weight_codes[5][3] = 8'hFF;
    activation_codes[3] = 8'h7F;
    activation_codes[4] = 8'hFF;
    activation_codes[5] = 8'h01;
    activation_codes[6] = 8'h81;
    activation_codes[7] = 8'h80;
    model.stage_uniform(2, 0, 1, weight_codes, activation_codes);
    first = model.expected_beats.size();
    model.commit(2, 0, 1, 1, 1);
    expect_equal("model, NaN weight 0x7F", model.expected_beats[first + 2][63:32], FP32_NAN);
    expect_equal("model, NaN weight 0xFF", model.expected_beats[first + 5][127:96], FP32_NAN);
    expect_equal("model, NaN activation", model.expected_beats[first + 24][31:0], FP32_NAN);

    // a NaN is kept through a chain until the next clear
    model.stage_uniform(1, 0, 1, weight_codes, activation_codes);
    model.commit(1, 0, 1, 0, 1);
    for (int pixel = 0; pixel < PIXELS; pixel++) activation_codes[pixel] = 8'h38;
    for (int tile = 0; tile < TILE_COUNT; tile++)
      for (int column = 0; column < COLUMNS; column++) weight_codes[tile][column] = 8'h38;
    model.stage_uniform(1, 1, 1, weight_codes, activation_codes);
    first = model.expected_beats.size();
    model.commit(1, 1, 0, 1, 1);
    expect_equal("model, NaN kept through the chain", model.expected_beats[first + 24][31:0], FP32_NAN);
    model.stage_uniform(1, 0, 1, weight_codes, activation_codes);
    first = model.expected_beats.size();
    model.commit(1, 0, 1, 1, 1);
    expect_equal("model, NaN gone after clear", model.expected_beats[first + 24][31:0], 32'h4100_0000);

    // NaN in one PE row alone, in every PE of every tile
    $display("nan: NaN through row 0 or row 1 alone, from activations and from weights");
    row_weights = '{8'h38, 8'h38};
    for (int pixel = 0; pixel < PIXELS; pixel++) row_activations[pixel] = '{8'h38, 8'(8'h40 + pixel)};
    row_activations[0] = '{8'h40, 8'h7F};
    row_activations[1] = '{8'hFF, 8'h40};
    row_activations[2] = '{8'h38, 8'hFF};
    row_activations[3] = '{8'h7F, 8'h38};
    model.stage_by_row(1, row_weights, row_activations);
    first = model.expected_beats.size();
    model.commit(1, 0, 1, 1, 1);
    for (int beat = 0; beat < 4 * 2 * COLUMNS; beat++) expect_nan_beat(first + beat, "NaN activations in one row");
    expect_equal("model, pixel 4 without NaN", model.expected_beats[first + 8 * COLUMNS][31:0], 32'h4180_0000);
    for (int row = 0; row < 2; row++) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) row_activations[pixel] = '{8'h38, 8'h40};
      row_weights = row ? '{8'h38, 8'h7F} : '{8'hFF, 8'h38};
      model.stage_by_row(1, row_weights, row_activations);
      first = model.expected_beats.size();
      model.commit(1, 0, 1, 1, 1);
      for (int beat = 0; beat < TILE_BEATS; beat++) expect_nan_beat(first + beat, $sformatf("NaN weights in row %0d", row));
    end

    // random extremes, NaN bytes that no offset selects, 0 x NaN
    for (int layer = 0; layer < 4; layer++) begin
      model.stage_random(1 + layer, layer == 2, 2, 30, 0);
      model.stage_extremes();
      model.commit(1 + layer, layer == 2, 1, 1, 2);
    end
    $display("nan: the model takes a product of zero and NaN as NaN");
    weight_gap_percent = 10;
    activation_gap_percent = 10;
    result_ready_percent = 80;
    run_layers(20000);
  endtask

  // assert rst_n now and clear the bench's view of the compute domain
  task automatic compute_reset_begin();
    reset_first_low = -1;
    reset_first_high = -1;
    rst_n = 1'b0;
    flush_request = 1;
    compute_reset_cleanup();
  endtask

  task automatic compute_reset_release();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  // a staged layer is offered and nothing may take its beats
  task automatic expect_no_layer(input string what);
    model.stage_random(2, 0, 1, 20, 0);
    model.commit(2, 0, 1, 1, 1);
    clk_cycles(60);
    check_count++;
    if (weight_beats_taken != 0 || activation_beats_taken != 0 || result_beats_taken != 0)
      fail($sformatf("%s: %0d weight, %0d activation and %0d result beats moved with no layer queued", what,
                     weight_beats_taken, activation_beats_taken, result_beats_taken));
    hclk_drive_point();
  endtask

  // stream outputs with rst_n falling between clk edges in mid-traffic
  task automatic stream_outputs_at_reset(input real offset);
    int limit;
    $display("reset_compute: rst_n falls %0.3f ns after a clk edge with all three streams moving", offset);
    model.stage_random(8, 0, 4, 20, 0);
    model.commit(8, 0, 1, 1, 4);
    issue_next();
    model.stage_random(32, 0, 1, 20, 0);
    model.commit(32, 0, 1, 1, 1);
    issue_next();
    limit = cycle + 4000;
    while (!(result_beats_taken >= 10 && weight_valid && activation_valid && result_ready) && cycle < limit) clk_cycles(1);
    check_count++;
    if (cycle >= limit) fail("reset_compute: the streams never moved together");

    @(posedge clk);
    #(offset);
    edges_after_fall = 0;
    edges_after_rise = 0;
    reset_watch = 1;
    $display("reset_compute: rst_n falls in cycle %0d with activation_valid %b weight_valid %b result_ready %b", cycle,
             activation_valid, weight_valid, result_ready);
    compute_reset_begin();
    clk_cycles(3);
    compute_reset_release();
    clk_cycles(6);
    reset_watch = 0;
    hclk_drive_point();
    wait_out_of_reset();
    expect_no_layer("reset_compute: after the reset in mid-traffic");
    run_layers(4000);
  endtask

  // A command whose first data-phase edge is the k-th hclk edge after rst_n
  // falls. OKAY is allowed only for a layer that the reset then discards, so
  // in_reset must be seen and nothing may run after the release.
  task automatic command_after_reset(input int edge_index);
    bit error, in_reset, busy;
    int waits, queued, polls;
    string outcome;
    ahb_write(ADDRESS_LAYER, layer_word(2, 0, 1, 1));
    ahb_write(ADDRESS_TILES, 1);
    fork
      begin
        hclk_idle(edge_index - 1);
        ahb_command(error, waits);
      end
      begin
        @(posedge hclk);
        #0.4;
        compute_reset_begin();
      end
    join
    outcome = error ? "ERROR" : "OKAY";
    $display("reset_compute: command with its first data-phase edge %0d hclk edges after rst_n fell: %s after %0d wait states",
             edge_index, outcome, waits);
    check_count++;
    if (waits > 12) fail($sformatf("reset_compute: command %0d edges after rst_n fell answered after %0d wait states",
                                   edge_index, waits));
    polls = 0;
    do begin
      read_status(in_reset, busy, queued);
      polls++;
    end while (!in_reset && polls < 20);
    check_count++;
    if (!in_reset)
      fail($sformatf("reset_compute: command %0d edges after rst_n fell answered %s, and in_reset never seen", edge_index,
                     outcome));
    while (cycle < reset_first_low + 6) clk_cycles(1);
    compute_reset_release();
    hclk_drive_point();
    wait_out_of_reset();
    expect_no_layer($sformatf("reset_compute: after the command %0d edges after rst_n fell", edge_index));
    run_layers(4000);
  endtask

  real reset_offsets[4] = '{0.05, 0.2, 0.4, 0.65};

  // rst_n alone while a layer runs and a command is in flight
  task automatic test_reset_compute();
    bit error, in_reset, busy, refused;
    int waits, queued, polls, first_weight;
    logic [31:0] value;
    string outcome;
    $display("reset_compute: rst_n during a running layer with a command in flight");
    model.stage_random(16, 0, 6, 20, 0);
    model.commit(16, 0, 1, 1, 6);
    issue_next();
    while (result_beats_taken < 100) clk_cycles(1);
    hclk_drive_point();
    ahb_write(ADDRESS_LAYER, layer_word(4, 0, 1, 1));
    ahb_write(ADDRESS_TILES, 2);

    // assert rst_n once the command waits for its answer
    fork
      ahb_command(error, waits);
      begin
        wait (ahb_in_data_phase && ahb_data_address == ADDRESS_COMMAND);
        @(negedge hclk);
        #0.137;
        check_count++;
        if (ahb_hreadyout !== 1'b0) fail("reset_compute: the command was answered before rst_n could assert");
        reset_first_low = -1;
        reset_first_high = -1;
        rst_n = 1'b0;
        flush_request = 1;
      end
    join
    outcome = error ? "ERROR" : "OKAY";
    $display("reset_compute: the command in flight was answered %s after %0d wait states", outcome, waits);
    compute_reset_cleanup();

    // in reset: in_reset set, status zero, commands refused
    polls = 0;
    do begin
      read_status(in_reset, busy, queued);
      polls++;
    end while (!in_reset && polls < 20);
    check_count++;
    if (!in_reset) fail("STATUS.in_reset not set while rst_n is low");
    if (busy || queued != 0) fail($sformatf("STATUS in reset: busy %b queued %0d", busy, queued));
    ahb_read(ADDRESS_DONE, value);
    expect_equal("DONE in reset", value[15:0], 0);
    ahb_write(ADDRESS_LAYER, layer_word(2, 0, 1, 1));
    ahb_write(ADDRESS_TILES, 1);
    ahb_command(refused, waits);
    check_count++;
    if (!refused) fail("command queued while the compute domain was in reset");
    if (waits > 12) fail($sformatf("command in reset answered after %0d wait states", waits));

    // release, then the next layer's beats are offered from the first cycle on
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    hclk_drive_point();
    wait_out_of_reset();
    model.stage_random(2, 0, 2, 20, 0);
    model.commit(2, 0, 1, 1, 2);
    clk_cycles(50);
    check_count++;
    if (weight_beats_taken != 0 || activation_beats_taken != 0 || result_beats_taken != 0)
      fail($sformatf("after the reset, %0d weight, %0d activation and %0d result beats moved with no layer queued",
                     weight_beats_taken, activation_beats_taken, result_beats_taken));
    hclk_drive_point();
    run_layers(4000);
    first_weight = weight_taken_cycle.size() > 0 ? weight_taken_cycle[0] : -1;
    $display("reset_compute: first weight beat after the reset taken in cycle %0d", first_weight);

    // in test mode the synchronizer is bypassed, so the outputs fall at the first edge
    $display("reset_compute: rst_n in test mode during a running layer");
    model.stage_random(16, 0, 4, 20, 0);
    model.commit(16, 0, 1, 1, 4);
    issue_next();
    while (result_beats_taken < 20) clk_cycles(1);
    @(posedge clk);
    #(clk_period / 4.0);
    test_mode = 1'b1;
    reset_entry_cycles = 1;
    compute_reset(6);
    clk_cycles(6);
    @(posedge clk);
    #(clk_period / 4.0);
    test_mode = 1'b0;
    reset_entry_cycles = 3;
    hclk_drive_point();
    wait_out_of_reset();

    // staging room right after the reset
    fill_staging();
    model.stage_random(4, 1, 2, 20, 0);
    model.commit(4, 1, 1, 1, 2);
    run_layers(4000);

    // handshake outputs change only at clk edges
    edge_watch = 1;
    foreach (reset_offsets[index]) stream_outputs_at_reset(reset_offsets[index]);
    edge_watch = 0;

    // commands just after rst_n falls
    for (int edge_index = 1; edge_index <= 5; edge_index++) command_after_reset(edge_index);
  endtask

  // hresetn pulse of three hclk cycles, released at a drive point
  task automatic fabric_reset_pulse();
    hresetn = 1'b0;
    fabric_checks = 0;
    hclk_idle(3);
    hresetn = 1'b1;
  endtask

  // hresetn falls offset ns after the edge that takes a command into the crossing
  task automatic fabric_reset_at_command(input real offset, input int pairs, input bit dense, input int tiles);
    bit error, in_reset, busy;
    int waits, queued, polls, done_before, weights_before, activations_before, results_before;
    logic [31:0] value;
    string outcome;
    model.stage_random(pairs, dense, tiles, 20, 0);
    model.commit(pairs, dense, 1, 1, tiles);
    ahb_write(ADDRESS_LAYER, model.pending_layer_word[0]);
    ahb_write(ADDRESS_TILES, model.pending_layer_tiles[0]);
    done_before = done_count;
    weights_before = weight_beats_taken;
    activations_before = activation_beats_taken;
    results_before = result_beats_taken;
    commands_issued++;
    void'(model.pending_layer_word.pop_front());
    void'(model.pending_layer_tiles.pop_front());

    fork
      ahb_command(error, waits);
      begin
        wait (ahb_in_data_phase && ahb_data_address == ADDRESS_COMMAND);
        @(posedge hclk);
        #(offset);
        hresetn = 1'b0;
        fabric_checks = 0;
      end
    join
    outcome = ahb_aborted ? "cut by hresetn" : (error ? "ERROR" : "OKAY");
    if (hresetn !== 1'b1) hclk_idle(3);
    hresetn = 1'b1;
    ahb_read(ADDRESS_LAYER, value);
    fabric_checks = 1;
    expect_equal("LAYER after hresetn", value, 0);

    // Wait out the answer and the status lag, then until the engine is idle.
    // STATUS is read before DONE, so an idle STATUS comes with a DONE at least as new.
    // A layer with other fields than written takes other beats and stalls or leaves some.
    hclk_idle(32);
    polls = 0;
    do begin
      hclk_idle(8);
      read_status(in_reset, busy, queued);
      read_done();
      polls++;
    end while ((busy || model.expected_beats.size() > 0 && done_count > done_before) && polls < 400);
    check_count++;
    if (busy) begin
      fail($sformatf("reset_fabric: hresetn %0.2f ns after the command edge: engine still busy, DONE %0d, %0d weight and %0d activation beats taken of %0d and %0d",
                     offset, done_count, weight_beats_taken - weights_before, activation_beats_taken - activations_before,
                     4 * 8 * pairs * (dense ? 2 : 1), tiles * 4 * pairs));
    end else if (done_count == done_before + 1) begin
      $display("reset_fabric: hresetn %0.2f ns after the command edge (%s): layer of K = %0d%s, %0d tiles queued and run",
               offset, outcome, 16 * pairs, dense ? " dense" : "", tiles);
      if (model.expected_beats.size() != 0 || model.weight_queue.size() != 0 || model.activation_queue.size() != 0)
        fail($sformatf("reset_fabric: hresetn %0.2f ns after the command edge: layer ran with %0d weight, %0d activation and %0d result beats left",
                       offset, model.weight_queue.size(), model.activation_queue.size(), model.expected_beats.size()));
    end else begin
      $display("reset_fabric: hresetn %0.2f ns after the command edge (%s): not queued", offset, outcome);
      if (done_count != done_before || queued != 0 || weight_beats_taken != weights_before ||
          activation_beats_taken != activations_before || result_beats_taken != results_before)
        fail($sformatf("reset_fabric: hresetn %0.2f ns after the command edge: DONE %0d (was %0d), queued %0d, %0d weight, %0d activation and %0d result beats moved",
                       offset, done_count, done_before, queued, weight_beats_taken - weights_before,
                       activation_beats_taken - activations_before, result_beats_taken - results_before));
      if (!ahb_aborted && !error) fail("reset_fabric: command answered OKAY and never run");
      commands_issued--;
      flush_request = 1;
      model.clear_plan();
      clk_cycles(2);
    end
  endtask

  // An odd number of layers has run, so toggle-style state would sit at 1.
  // One reset rises and the other falls skew ns later, and nothing may run.
  task automatic overlapping_resets(input real skew, input bit compute_first);
    string order;
    order = compute_first ? "rst_n rises, hresetn falls" : "hresetn rises, rst_n falls";
    $display("reset_fabric: overlapping resets, %s %0.1f ns later", order, skew);
    model.stage_random(1, 0, 1, 20, 0);
    model.commit(1, 0, 1, 1, 1);
    run_layers(4000);

    if (compute_first) begin
      compute_reset_begin();
      compute_reset_release();
      #(skew);
      fabric_reset_pulse();
    end else begin
      hclk_drive_point();
      fabric_reset_pulse();
      #(skew);
      compute_reset_begin();
      compute_reset_release();
    end
    hclk_drive_point();
    wait_out_of_reset();
    fabric_checks = 1;
    expect_no_layer($sformatf("reset_fabric: %s %0.1f ns later", order, skew));
    run_layers(4000);
  endtask

  // the first reads after hresetn show the running layer
  task automatic status_after_fabric_reset();
    logic [31:0] status, done;
    bit in_reset, busy;
    int queued, waits, done_before, polls, results_before;
    $display("reset_fabric: STATUS and DONE read back to back in the first cycle after hresetn");
    model.stage_random(16, 0, 6, 20, 0);
    model.commit(16, 0, 1, 1, 6);
    results_before = result_beats_taken;
    issue_next();
    while (result_beats_taken < results_before + 10) clk_cycles(1);
    hclk_drive_point();
    read_done();
    done_before = done_count;
    read_status(in_reset, busy, queued);
    check_count++;
    if (in_reset || !busy || queued != 1)
      fail($sformatf("reset_fabric: STATUS before hresetn: in_reset %b busy %b queued %0d, expected 0 1 1", in_reset, busy, queued));

    hclk_drive_point();
    fabric_reset_pulse();
    ahb_read_pair(ADDRESS_STATUS, ADDRESS_DONE, status, done, waits);
    fabric_checks = 1;
    expect_equal("first STATUS after hresetn (in_reset, busy, queued)", status[3:0], 4'b0110);
    expect_equal("DONE read right behind it", done[15:0], 16'(done_before));
    expect_equal("wait states of the two reads after hresetn", waits, 0);

    polls = 0;
    while (done_count == done_before && polls < 400) begin
      hclk_idle(8);
      read_done();
      polls++;
    end
    run_layers(4000);
    expect_equal("DONE after the layer", done_count, done_before + 1);
  endtask

  real overlap_skews[4] = '{0.3, 1.0, 2.0, 3.0};

  // hresetn alone while a layer runs and a command is in flight
  task automatic test_reset_fabric();
    bit error, in_reset, busy, queued_c;
    int waits, queued, polls;
    logic [31:0] value;
    string outcome;
    $display("reset_fabric: hresetn during a running layer with a command in flight");
    model.stage_random(2, 0, 1, 20, 0);
    model.commit(2, 0, 1, 1, 1);
    run_layers(4000);
    model.stage_random(16, 0, 8, 20, 0);
    model.commit(16, 0, 1, 1, 8);
    issue_next();
    while (result_beats_taken < TILE_BEATS + 10) clk_cycles(1);
    hclk_drive_point();
    read_done();
    expect_equal("DONE with the second layer running", done_count, 1);
    ahb_write(ADDRESS_LAYER, layer_word(3, 0, 1, 1));
    ahb_write(ADDRESS_TILES, 2);

    // assert hresetn once the command waits for its answer
    fork
      ahb_command(error, waits);
      begin
        wait (ahb_in_data_phase && ahb_data_address == ADDRESS_COMMAND);
        @(negedge hclk);
        #0.211;
        check_count++;
        if (ahb_hreadyout !== 1'b0) fail("reset_fabric: the command was answered before hresetn could assert");
        hresetn = 1'b0;
      end
    join
    check_count++;
    if (!ahb_aborted) fail("reset_fabric: the command completed through hresetn");
    fabric_checks = 0;
    hclk_idle(3);

    // the first transfer after the release reads STATUS
    hresetn = 1'b1;
    read_status(in_reset, busy, queued);
    fabric_checks = 1;
    check_count++;
    if (in_reset || !busy || queued < 1)
      fail($sformatf("first STATUS after hresetn: in_reset %b busy %b queued %0d, expected a running layer", in_reset, busy, queued));
    expect_equal("wait states of the first STATUS read after hresetn", last_read_waits, 0);
    ahb_read(ADDRESS_DONE, value);
    expect_equal("DONE after hresetn", value[15:0], 1);
    expect_equal("wait states of the DONE read after hresetn", last_read_waits, 0);
    ahb_read(ADDRESS_LAYER, value);
    expect_equal("LAYER after hresetn", value, 0);
    ahb_read(ADDRESS_TILES, value);
    expect_equal("TILES after hresetn", value, 0);
    ahb_command(error, waits);
    check_count++;
    if (!error) fail("command with LAYER and TILES at zero queued after hresetn");
    $display("reset_fabric: command after hresetn refused after %0d wait states", waits);

    // the running layer completes, then the command from before is queued as written or not at all
    done_count = 1;
    commands_issued = 2;
    polls = 0;
    while (done_count < 2 && polls < 2000) begin
      hclk_idle(8);
      read_done();
      polls++;
    end
    check_count++;
    if (done_count < 2) fail("layer running through hresetn did not complete");
    hclk_idle(16);
    read_status(in_reset, busy, queued);
    queued_c = busy;
    outcome = queued_c ? "queued" : "not queued";
    $display("reset_fabric: the command in flight at hresetn was %s", outcome);
    check_count++;
    if (queued_c ? queued != 1 : queued != 0) fail($sformatf("STATUS after the running layer: busy %b queued %0d", busy, queued));
    if (queued_c) begin
      commands_issued = 3;
      model.stage_random(3, 0, 2, 20, 0);
      model.commit(3, 0, 1, 1, 2);
      void'(model.pending_layer_word.pop_front());
      void'(model.pending_layer_tiles.pop_front());
    end
    run_layers(6000);

    // a write as the first transfer after another release
    hclk_drive_point();
    hresetn = 1'b0;
    fabric_checks = 0;
    hclk_idle(2);
    hresetn = 1'b1;
    ahb_write(ADDRESS_LAYER, layer_word(5, 1, 0, 1));
    fabric_checks = 1;
    ahb_read(ADDRESS_LAYER, value);
    expect_equal("LAYER written in the first cycle after hresetn", value & 32'h0000_073F, layer_word(5, 1, 0, 1));
    ahb_read(ADDRESS_STATUS, value);
    expect_equal("STATUS when idle", value[3:0], 0);

    // status across a fabric reset
    status_after_fabric_reset();

    // hresetn across the command capture, a layer of other fields each time
    for (int step = 0; step < 12; step++)
      fabric_reset_at_command(0.1 + 0.2 * step, 1 + step % 3, step % 2, 1 + step % 2);

    // both resets, each order
    foreach (overlap_skews[index]) overlapping_resets(overlap_skews[index], 1);
    foreach (overlap_skews[index]) overlapping_resets(overlap_skews[index], 0);
  endtask


  // ------------------------------------------------------------------
  // hresetn falling next to the edges of a command

  // tb/top/reset_tear.sv, in the simulator's runs only, sets tear_model_present and
  // tears the slave's reset while tear_enable is set (tb/README.rst)
  bit tear_enable = 0;
  bit tear_model_present = 0;
  int tear_count = 0;

  // A layer of K = 48, clear and drain, one tile, as LAYER and TILES hold it.
  // hresetn falls 25 ps before the hclk edge fall_edge edges after the one that
  // ends the address phase of a write to COMMAND. With behind set, the same
  // layer was queued by the command just before, so this one waits for the
  // crossing. A command whose address phase was cut (fall_edge 0) is never
  // queued; one in its data phase is queued as written or not at all.
  task automatic fabric_reset_near_command(input bit behind, input int fall_edge);
    bit error, in_reset, busy, may_queue, cut;
    int waits, queued, polls, done_before, weights_before, activations_before, results_before, ran, base;
    int layer_weights, layer_activations, layer_results;
    logic [31:0] value;
    string where, outcome, kind;
    kind = "to an idle crossing";
    if (behind) kind = "behind another";
    where = $sformatf("reset_fabric_edges: hresetn 25 ps before edge %0d of a command %s", fall_edge, kind);
    may_queue = fall_edge > 0;
    base = behind ? 1 : 0;
    layer_weights = 4 * 8 * 3;
    layer_activations = 4 * 3;
    layer_results = TILE_BEATS;
    done_before = done_count;
    weights_before = weight_beats_taken;
    activations_before = activation_beats_taken;
    results_before = result_beats_taken;

    for (int layer = 0; layer <= base; layer++) begin
      model.stage_random(3, 0, 1, 20, 0);
      model.commit(3, 0, 1, 1, 1);
    end
    ahb_write(ADDRESS_LAYER, model.pending_layer_word[0]);
    ahb_write(ADDRESS_TILES, model.pending_layer_tiles[0]);
    if (behind) begin
      ahb_command(error, waits);
      check_count++;
      if (error) fail($sformatf("%s: the first command answered ERROR", where));
      commands_issued++;
      void'(model.pending_layer_word.pop_front());
      void'(model.pending_layer_tiles.pop_front());
    end
    commands_issued++;
    void'(model.pending_layer_word.pop_front());
    void'(model.pending_layer_tiles.pop_front());

    tear_enable = 1;
    fork
      ahb_command(error, waits);
      begin
        // the address phase is driven a quarter period after the edge before the one that ends it
        wait (ahb_hsel === 1'b1 && ahb_htrans === HTRANS_NONSEQ && ahb_haddr === ADDRESS_COMMAND);
        #(0.75 * hclk_period - 0.025 + fall_edge * hclk_period);
        hresetn = 1'b0;
        fabric_checks = 0;
      end
    join
    cut = ahb_aborted;
    outcome = cut ? "cut by hresetn" : (error ? "ERROR" : "OKAY");
    hclk_idle(3);
    tear_enable = 0;
    hresetn = 1'b1;
    ahb_read(ADDRESS_LAYER, value);
    fabric_checks = 1;
    expect_equal("LAYER after hresetn", value, 0);

    // wait out the answer, the status lag and the layers, then the results
    hclk_idle(32);
    polls = 0;
    do begin
      hclk_idle(8);
      read_status(in_reset, busy, queued);
      read_done();
      polls++;
    end while (busy && polls < 400);
    ran = done_count - done_before - base;
    polls = 0;
    while (model.expected_beats.size() > (ran == 1 ? 0 : layer_results) && polls < 400) begin
      hclk_idle(4);
      polls++;
    end
    check_count++;
    if (busy) begin
      fail($sformatf("%s: engine still busy, DONE %0d, %0d weight and %0d activation beats taken", where, done_count,
                     weight_beats_taken - weights_before, activation_beats_taken - activations_before));
    end else if (ran == 1) begin
      $display("%s (%s): queued and run", where, outcome);
      if (!may_queue) fail($sformatf("%s: a command cut in its address phase was queued", where));
      if (model.expected_beats.size() != 0 || model.weight_queue.size() != 0 || model.activation_queue.size() != 0)
        fail($sformatf("%s: layer ran with %0d weight, %0d activation and %0d result beats left", where,
                       model.weight_queue.size(), model.activation_queue.size(), model.expected_beats.size()));
    end else if (ran == 0) begin
      $display("%s (%s): not queued", where, outcome);
      if (queued != 0 || weight_beats_taken - weights_before != base * layer_weights ||
          activation_beats_taken - activations_before != base * layer_activations ||
          result_beats_taken - results_before != base * layer_results ||
          model.weight_queue.size() != layer_weights || model.activation_queue.size() != layer_activations)
        fail($sformatf("%s: queued %0d; %0d weight, %0d activation and %0d result beats moved, %0d and %0d left, for %0d layers",
                       where, queued, weight_beats_taken - weights_before, activation_beats_taken - activations_before,
                       result_beats_taken - results_before, model.weight_queue.size(), model.activation_queue.size(), base));
      if (!cut && !error) fail($sformatf("%s: command answered OKAY and never run", where));
      commands_issued--;
      flush_request = 1;
      model.clear_plan();
      clk_cycles(2);
    end else begin
      fail($sformatf("%s: DONE moved by %0d, expected %0d or %0d", where, done_count - done_before, base, base + 1));
    end
  endtask

  // hresetn 25 ps before each of the first hclk edges of a command, to an idle
  // crossing and behind another command, whose crossing becomes idle in that
  // span. A torn edge that ends an address phase starts a command about one
  // time in eleven, so the cut address phase comes 64 times.
  task automatic test_reset_fabric_edges();
    int tries;
    $display("reset_fabric_edges: hresetn next to the edges of a command, tear model %s",
             tear_model_present ? "bound" : "absent (every flip-flop takes the reset at one edge)");
    tries = 0;
    for (int round = 0; round < 8; round++) begin
      for (int fall_edge = 0; fall_edge < 10; fall_edge++) fabric_reset_near_command(0, fall_edge < 8 ? 0 : fall_edge - 7);
      for (int fall_edge = 0; fall_edge < 8; fall_edge++) fabric_reset_near_command(1, fall_edge);
      tries += 18;
    end
    check_count++;
    if (tear_model_present && tear_count != tries)
      fail($sformatf("reset_fabric_edges: the tear model tore %0d edges, expected %0d", tear_count, tries));
    $display("reset_fabric_edges: %0d falls of hresetn, %0d edges torn by the tear model", tries, tear_count);
  endtask

  // ------------------------------------------------------------------
  // narrow reads

  // word that a read of each offset returns
  logic [31:0] register_word[8];

  // an address of the offset with random bits above bit 4
  function automatic logic [11:0] register_address(input int offset, input int lane);
    logic [31:0] upper;
    upper = bus_word();
    return {upper[6:0], 3'(offset), 2'(lane)};
  endfunction

  // byte lanes 0 to 3, halfwords 0 and 2, one address for the other sizes
  function automatic int lane_count(input int size);
    return size == 0 ? 4 : (size == 1 ? 2 : 1);
  endfunction

  task automatic check_registers(input string what);
    logic [31:0] value;
    for (int offset = 0; offset < 8; offset++) begin
      ahb_read(12'(4 * offset), value);
      expect_equal($sformatf("%s: word at offset %02h", what, 4 * offset), value, register_word[offset]);
    end
  endtask

  // a word write to COMMAND, with a layer that runs
  task automatic command_layer();
    model.stage_random(2, 0, 1, 20, 0);
    model.commit(2, 0, 1, 1, 1);
    register_word[1] = model.pending_layer_word[0] & LAYER_MASK;
    register_word[2] = model.pending_layer_tiles[0];
    run_layers(4000);
    register_word[5] = (register_word[5] + 1) & 32'h0000_FFFF;
  endtask

  // every size, read and write, at every offset of the engine at rest
  task automatic narrow_sweep();
    logic [31:0] value, data, upper;
    logic [11:0] address;
    bit error;
    int waits, refused;
    string what;
    $display("narrow_reads: reads and writes of sizes 0 to 7 at offsets 00 to 1C");

    // A valid layer stays in LAYER and TILES, so that a refused COMMAND write that was taken queues it.
    register_word = '{ID_WORD, layer_word(3, 0, 1, 1), 32'd2, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    ahb_write(ADDRESS_LAYER, register_word[1]);
    ahb_write(ADDRESS_TILES, register_word[2]);
    ahb_read(ADDRESS_DONE, value);
    register_word[5] = value & 32'h0000_FFFF;
    check_registers("before the sweep");

    // reads
    for (int size = 0; size < 8; size++)
      for (int offset = 0; offset < 8; offset++)
        for (int lane = 0; lane < lane_count(size); lane++) begin
          address = register_address(offset, lane << size);
          ahb_transfer(0, address, 32'h0, 3'(size), HTRANS_NONSEQ, value, error, waits);
          what = $sformatf("read of size %0d at %h", size, address);
          check_count++;
          if (size <= 2) begin
            if (error || waits != 0) fail($sformatf("%s: error %b after %0d wait states, expected OKAY after 0", what, error, waits));
            else expect_equal(what, value, register_word[offset]);
          end else if (!error || waits != 1) begin
            fail($sformatf("%s: error %b after %0d wait states, expected ERROR after 1", what, error, waits));
          end
        end
    check_registers("after the reads");

    // writes
    refused = 0;
    for (int size = 0; size < 8; size++)
      for (int offset = 0; offset < 8; offset++)
        for (int lane = 0; lane < lane_count(size); lane++) begin
          address = register_address(offset, lane << size);
          what = $sformatf("write of size %0d at %h", size, address);
          if (size == 2 && offset == 3) begin
            command_layer();
            check_registers(what);
            continue;
          end

          // data that changes every stored bit of LAYER and TILES if it is taken
          upper = bus_word();
          data = bus_word();
          if (size == 2 && offset == 1) data = (upper & ~LAYER_MASK) | layer_word(1 + int'(data[3:0]), data[4], data[5], data[6]);
          else if (size == 2 && offset == 2) data = {upper[31:16], 16'(1 + data[15:0] % 16'hFFFF)};
          else if (offset == 1 || offset == 2) data = ~register_word[offset];
          ahb_transfer(1, address, data, 3'(size), HTRANS_NONSEQ, value, error, waits);
          check_count++;
          if (size == 2) begin
            if (error || waits != 0) fail($sformatf("%s: error %b after %0d wait states, expected OKAY after 0", what, error, waits));
            if (offset == 1) register_word[1] = data & LAYER_MASK;
            if (offset == 2) register_word[2] = data & 32'h0000_FFFF;
          end else begin
            refused++;
            if (!error || waits != 1) fail($sformatf("%s: error %b after %0d wait states, expected ERROR after 1", what, error, waits));
          end

          // a layer queued by mistake shows in STATUS within 16 cycles
          if (offset == 3) hclk_idle(16);
          check_registers(what);
        end
    $display("narrow_reads: %0d refused writes, %0d weight and %0d activation beats taken in all", refused,
             weight_beats_taken, activation_beats_taken);
  endtask

  // STATUS and DONE by bytes and halfwords between two word reads, while layers run
  task automatic narrow_status_reads();
    logic [11:0] addresses[3];
    logic [2:0] sizes[3];
    logic [31:0] data[3];
    logic [11:0] base;
    int size, lane, rounds, reads, changes, done_values;
    int queued_reads[4];
    logic [15:0] last_done;
    $display("narrow_reads: bytes and halfwords of STATUS and DONE while three layers run");
    for (int layer = 0; layer < 3; layer++) begin
      model.stage_random(16, 0, 3, 20, 0);
      model.commit(16, 0, 1, 1, 3);
    end
    issue_next();
    issue_next();

    rounds = 0;
    reads = 0;
    changes = 0;
    done_values = 0;
    queued_reads = '{0, 0, 0, 0};
    last_done = 16'hFFFF;
    while ((model.pending_layer_word.size() > 0 || done_count < commands_issued) && rounds < 400) begin
      for (int kind = 0; kind < 12; kind++) begin
        base = kind < 6 ? ADDRESS_STATUS : ADDRESS_DONE;
        size = kind % 6 < 4 ? 0 : 1;
        lane = size == 0 ? kind % 6 : 2 * (kind % 6 - 4);
        addresses = '{base, base + 12'(lane), base};
        sizes = '{3'd2, 3'(size), 3'd2};
        ahb_read_sequence(addresses, sizes, data);
        reads++;

        // The copies change at most once in the three data phases.
        check_count++;
        if (data[1] !== data[0] && data[1] !== data[2])
          fail($sformatf("%s of size %0d at %h: got %h, word reads before and after give %h and %h",
                         base == ADDRESS_STATUS ? "STATUS" : "DONE", size, addresses[1], data[1], data[0], data[2]));
        if (data[0] !== data[2]) changes++;
        if (base == ADDRESS_STATUS && data[1][1] === 1'b1) queued_reads[data[1][3:2]]++;
        if (base == ADDRESS_DONE && data[1][15:0] !== last_done) begin
          done_values++;
          last_done = data[1][15:0];
        end
      end
      read_done();
      if (model.pending_layer_word.size() > 0 && commands_issued - done_count < 2) issue_next();
      rounds++;
    end
    run_layers(4000);
    $display("narrow_reads: %0d narrow reads, %0d with a change between the word reads, busy with 1 and 2 queued in %0d and %0d, %0d values of DONE",
             reads, changes, queued_reads[1], queued_reads[2], done_values);

    // the reads must have seen the layers run
    check_count++;
    if (queued_reads[1] == 0 || queued_reads[2] == 0 || done_values < 3)
      fail($sformatf("narrow reads missed the running layers: busy with 1 and 2 queued in %0d and %0d reads, %0d values of DONE",
                     queued_reads[1], queued_reads[2], done_values));
  endtask

  // a byte read as the first transfer after hresetn, at rest and with a layer running
  task automatic narrow_after_fabric_reset();
    logic [31:0] value;
    logic [11:0] addresses[3];
    logic [2:0] sizes[3];
    logic [31:0] data[3];
    bit error;
    int waits, done_before, results_before;
    $display("narrow_reads: a byte read in the first cycle after hresetn");
    hclk_drive_point();
    hresetn = 1'b0;
    fabric_checks = 0;
    hclk_idle(2);
    hresetn = 1'b1;
    ahb_transfer(0, ADDRESS_ID + 12'd3, 32'h0, 3'd0, HTRANS_NONSEQ, value, error, waits);
    fabric_checks = 1;
    check_count++;
    if (error || waits != 0)
      fail($sformatf("byte read of ID after hresetn: error %b after %0d wait states, expected OKAY after 0", error, waits));
    expect_equal("ID by a byte read in the first cycle after hresetn", value, ID_WORD);
    register_word[1] = 0;
    register_word[2] = 0;
    register_word[5] = 32'(16'(done_count));
    check_registers("after hresetn");

    // one layer running, STATUS by a byte and DONE by a halfword right after the release
    model.stage_random(16, 0, 6, 20, 0);
    model.commit(16, 0, 1, 1, 6);
    results_before = result_beats_taken;
    issue_next();
    while (result_beats_taken < results_before + 10) clk_cycles(1);
    hclk_drive_point();
    read_done();
    done_before = done_count;
    hclk_drive_point();
    fabric_reset_pulse();
    addresses = '{ADDRESS_STATUS + 12'd1, ADDRESS_DONE + 12'd2, ADDRESS_STATUS};
    sizes = '{3'd0, 3'd1, 3'd2};
    ahb_read_sequence(addresses, sizes, data);
    fabric_checks = 1;
    expect_equal("STATUS by a byte read in the first cycle after hresetn", data[0], 32'h0000_0006);
    expect_equal("DONE by a halfword read right behind it", data[1], 32'(16'(done_before)));
    expect_equal("STATUS by a word read behind them", data[2], 32'h0000_0006);
    run_layers(4000);
  endtask

  task automatic test_narrow_reads();
    narrow_sweep();
    narrow_status_reads();
    narrow_after_fabric_reset();
  endtask

  // ------------------------------------------------------------------
  // run

  int watchdog_cycles = 100000;
  string then_name;

  task automatic run_test(input string name);
    case (name)
      "smoke": test_smoke();
      "cases": test_cases();
      "sparse": test_random(0, 6000);
      "dense": test_random(1, 6000);
      "workload": test_workload();
      "dense_rate": test_dense_rate();
      "long_layer": test_long_layer();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "saturation": test_saturation();
      "nan": test_nan();
      "reset_compute": test_reset_compute();
      "reset_fabric": test_reset_fabric();
      "reset_fabric_edges": test_reset_fabric_edges();
      "narrow_reads": test_narrow_reads();
      default: begin
        $display("BENCH FAIL unknown test %s", name);
        $finish;
      end
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    model = new(seed);
    stream_state = seed_state(seed + 1000);
    bus_state = seed_state(seed + 2000);
    $display("wragby_ssa_tb: test %s, seed %0d, clk period %0.3f ns, hclk period %0.3f ns", test_name, seed,
             clk_period, hclk_period);
    start_up();
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      $display("wragby_ssa_tb: then test %s", then_name);
      run_test(then_name);
      test_name = {test_name, "+", then_name};
    end

    // nothing further may come out
    clk_cycles(200);
    $display("%s: %0d cycles, %0d weight, %0d activation and %0d result beats, %0d checks, %0d errors", test_name, cycle,
             weight_beats_taken, activation_beats_taken, result_beats_taken, check_count, error_count);
    if (error_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, error_count);
    end
    $finish;
  end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    $display("%s: watchdog expired after %0d cycles, %0d errors before", test_name, cycle, error_count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
