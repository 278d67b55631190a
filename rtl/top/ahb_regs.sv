// AHB-Lite slave and registers, on hclk
//
// hresetn is the slave's synchronous reset, with no added stage, so that a
// transfer in the first cycle after its release is served. Transfers are taken
// in the cycle of their address phase (hsel, hready and NONSEQ or SEQ). A read
// of hsize 0, 1 or 2 returns the whole register word. Any other read, and a
// write whose hsize is not 2, gets the two-cycle ERROR response. Reads and
// writes of registers have no wait state; a write lands at the end of its data
// phase. A write to COMMAND holds hreadyout low: it waits one cycle and then
// for the command crossing to be idle, is refused with ERROR if the compute
// domain is in reset or the layer is invalid, else offers the layer to the
// compute domain and answers with its outcome. hreadyout and hresp come from
// flip-flops.
//
// hresetn may fall at any time, so at the first edge after a fall some
// flip-flops may take the reset and the others their next value; at the edge
// after that all take it. Starting a command therefore needs its data phase to
// have lasted one full cycle (command_waited), and every flip-flop of the
// command's state away from its reset value: the phase, command_waited, the
// data phase's address and hreadyout. A command whose address phase ends at a
// torn edge is never started, since command_waited is still low in the cycle
// after it, and the edge after that resets the slave. The layer's fields come
// from copies of LAYER and TILES that hresetn does not reset and that follow
// the registers one cycle behind, so a started command carries the values that
// the registers held before the fall.
module ahb_regs #(
  parameter int COLUMNS = 4
) (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_haddr,      // only bits 4:2 are decoded
  input  logic [1:0]  ahb_htrans,     // bit 1 tells NONSEQ and SEQ from IDLE and BUSY
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,     // bits 31:16 of no register
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // command crossing
  input  logic        in_reset,
  input  logic        command_idle,
  output logic        command_start,
  output logic [4:0]  command_pairs,  // pairs modulo 32: 32 is 0
  output logic        command_dense,
  output logic        command_clear,
  output logic        command_drain,
  output logic [15:0] command_tiles,
  input  logic        answer_valid,
  input  logic        answer_ok,

  // status copies
  input  logic [1:0]  status_queued,
  input  logic [15:0] status_done
);

  localparam logic [2:0] OFFSET_ID      = 3'd0;
  localparam logic [2:0] OFFSET_LAYER   = 3'd1;
  localparam logic [2:0] OFFSET_TILES   = 3'd2;
  localparam logic [2:0] OFFSET_COMMAND = 3'd3;
  localparam logic [2:0] OFFSET_STATUS  = 3'd4;
  localparam logic [2:0] OFFSET_DONE    = 3'd5;

  // Data phase: idle, read, write, first and second ERROR cycle, command
  // waiting for the crossing, command waiting for the answer, command done
  typedef enum logic [2:0] {PHASE_IDLE, PHASE_READ, PHASE_WRITE, PHASE_ERROR1, PHASE_ERROR2,
                            PHASE_COMMAND_IDLE, PHASE_COMMAND_ANSWER, PHASE_COMMAND_OK} phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic [2:0]  data_phase_addr;
  logic        take;
  logic        ends;
  logic        size_ok;

  logic [5:0]  layer_pairs;
  logic        layer_dense;
  logic        layer_clear;
  logic        layer_drain;
  logic [15:0] tiles;

  logic        command_waited;
  logic        command_ready;
  logic [5:0]  copy_pairs;
  logic        copy_dense;
  logic        copy_clear;
  logic        copy_drain;
  logic [15:0] copy_tiles;
  logic        copy_ok;

  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  // Byte and halfword reads take the whole word, and bits 1:0 stay undecoded
  assign size_ok = ahb_hwrite ? (ahb_hsize == 3'b010) : (ahb_hsize <= 3'b010);
  // Data phases that end in this cycle (hreadyout high)
  assign ends = (phase == PHASE_IDLE) | (phase == PHASE_READ) | (phase == PHASE_WRITE) |
                (phase == PHASE_ERROR2) | (phase == PHASE_COMMAND_OK);

  // The command's state, each flip-flop away from its reset value
  assign command_ready = (phase == PHASE_COMMAND_IDLE) & command_waited & ~ahb_hreadyout &
                         (data_phase_addr == OFFSET_COMMAND);

  assign copy_ok = (copy_pairs != 6'd0) & (copy_pairs <= 6'd32) &
                   ~(copy_dense & (copy_pairs > 6'd16)) & (copy_tiles != 16'd0);

  assign command_start = command_ready & ~in_reset & command_idle & copy_ok;
  assign command_pairs = copy_pairs[4:0];
  assign command_dense = copy_dense;
  assign command_clear = copy_clear;
  assign command_drain = copy_drain;
  assign command_tiles = copy_tiles;

  always_comb begin
    phase_next = phase;
    if (ends) begin
      if (!take)
        phase_next = PHASE_IDLE;
      else if (!size_ok)
        phase_next = PHASE_ERROR1;
      else if (!ahb_hwrite)
        phase_next = PHASE_READ;
      else if (ahb_haddr[4:2] == OFFSET_COMMAND)
        phase_next = PHASE_COMMAND_IDLE;
      else
        phase_next = PHASE_WRITE;
    end else begin
      case (phase)
        PHASE_ERROR1:       phase_next = PHASE_ERROR2;
        PHASE_COMMAND_IDLE: begin
          if (!command_ready)
            phase_next = PHASE_COMMAND_IDLE;
          else if (in_reset || (command_idle && !copy_ok))
            phase_next = PHASE_ERROR1;
          else if (command_idle)
            phase_next = PHASE_COMMAND_ANSWER;
        end
        PHASE_COMMAND_ANSWER: begin
          if (in_reset)
            phase_next = PHASE_ERROR1;
          else if (answer_valid)
            phase_next = answer_ok ? PHASE_COMMAND_OK : PHASE_ERROR1;
        end
        default:            phase_next = PHASE_IDLE;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase           <= PHASE_IDLE;
      data_phase_addr <= 3'd0;
      ahb_hreadyout   <= 1'b1;
      ahb_hresp       <= 1'b0;
      command_waited  <= 1'b0;
    end else begin
      phase         <= phase_next;
      // set from the second cycle of a command's data phase
      command_waited <= (phase == PHASE_COMMAND_IDLE);
      ahb_hreadyout <= (phase_next != PHASE_ERROR1) & (phase_next != PHASE_COMMAND_IDLE) &
                       (phase_next != PHASE_COMMAND_ANSWER);
      ahb_hresp     <= (phase_next == PHASE_ERROR1) | (phase_next == PHASE_ERROR2);
      if (ends && take)
        data_phase_addr <= ahb_haddr[4:2];
    end
  end

  // Registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      layer_pairs <= 6'd0;
      layer_dense <= 1'b0;
      layer_clear <= 1'b0;
      layer_drain <= 1'b0;
      tiles       <= 16'd0;
    end else if (phase == PHASE_WRITE) begin
      if (data_phase_addr == OFFSET_LAYER) begin
        layer_pairs <= ahb_hwdata[5:0];
        layer_dense <= ahb_hwdata[8];
        layer_clear <= ahb_hwdata[9];
        layer_drain <= ahb_hwdata[10];
      end
      if (data_phase_addr == OFFSET_TILES)
        tiles <= ahb_hwdata[15:0];
    end
  end

  // Copies of the layer's fields for the command, one cycle behind, with no reset
  always_ff @(posedge hclk) begin
    copy_pairs <= layer_pairs;
    copy_dense <= layer_dense;
    copy_clear <= layer_clear;
    copy_drain <= layer_drain;
    copy_tiles <= tiles;
  end

  // Read data of the data phase
  always_comb begin
    ahb_hrdata = 32'd0;
    if (phase == PHASE_READ) begin
      case (data_phase_addr)
        OFFSET_ID:     ahb_hrdata = {16'h5753, 8'h02, 8'(COLUMNS)};
        OFFSET_LAYER:  ahb_hrdata = {21'd0, layer_drain, layer_clear, layer_dense, 2'd0, layer_pairs};
        OFFSET_TILES:  ahb_hrdata = {16'd0, tiles};
        OFFSET_STATUS: ahb_hrdata = {28'd0, status_queued, (status_queued != 2'd0), in_reset};
        OFFSET_DONE:   ahb_hrdata = {16'd0, status_done};
        default:       ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
