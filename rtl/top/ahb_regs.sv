// AHB-Lite slave and registers, on hclk
//
// hresetn is the slave's synchronous reset, with no added stage. Transfers are
// taken in the cycle of their address phase (hsel, hready and NONSEQ or SEQ).
// A transfer whose hsize is not 2 gets the two-cycle ERROR response. Reads and
// writes of registers have no wait state; a write lands at the end of its data
// phase. A write to COMMAND holds hreadyout low: it waits for the command
// crossing to be idle, is refused with ERROR if the compute domain is in reset
// or the layer is invalid, else offers LAYER and TILES to the compute domain
// and answers with its outcome. hreadyout and hresp come from flip-flops.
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
  input  logic        cmd_idle,
  output logic        cmd_start,
  output logic [4:0]  cmd_pairs,      // pairs modulo 32: 32 is 0
  output logic        cmd_dense,
  output logic        cmd_clear,
  output logic        cmd_drain,
  output logic [15:0] cmd_tiles,
  input  logic        ans_valid,
  input  logic        ans_ok,

  // status copies
  input  logic [1:0]  st_queued,
  input  logic [15:0] st_done
);

  localparam logic [2:0] A_ID      = 3'd0;
  localparam logic [2:0] A_LAYER   = 3'd1;
  localparam logic [2:0] A_TILES   = 3'd2;
  localparam logic [2:0] A_COMMAND = 3'd3;
  localparam logic [2:0] A_STATUS  = 3'd4;
  localparam logic [2:0] A_DONE    = 3'd5;

  // Data phase: idle, read, write, first and second ERROR cycle, command
  // waiting for the crossing, command waiting for the answer, command done
  typedef enum logic [2:0] {P_IDLE, P_READ, P_WRITE, P_ERR1, P_ERR2,
                            P_CMD_IDLE, P_CMD_ANS, P_CMD_OK} phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic [2:0]  dp_addr;
  logic        take;
  logic        ends;

  logic [5:0]  layer_pairs;
  logic        layer_dense;
  logic        layer_clear;
  logic        layer_drain;
  logic [15:0] tiles;
  logic        layer_ok;

  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  // Data phases that end in this cycle (hreadyout high)
  assign ends = (phase == P_IDLE) | (phase == P_READ) | (phase == P_WRITE) |
                (phase == P_ERR2) | (phase == P_CMD_OK);

  assign layer_ok = (layer_pairs != 6'd0) & (layer_pairs <= 6'd32) &
                    ~(layer_dense & (layer_pairs > 6'd16)) & (tiles != 16'd0);

  assign cmd_start = (phase == P_CMD_IDLE) & ~in_reset & cmd_idle & layer_ok;
  assign cmd_pairs = layer_pairs[4:0];
  assign cmd_dense = layer_dense;
  assign cmd_clear = layer_clear;
  assign cmd_drain = layer_drain;
  assign cmd_tiles = tiles;

  always_comb begin
    phase_next = phase;
    if (ends) begin
      if (!take)
        phase_next = P_IDLE;
      else if (ahb_hsize != 3'b010)
        phase_next = P_ERR1;
      else if (!ahb_hwrite)
        phase_next = P_READ;
      else if (ahb_haddr[4:2] == A_COMMAND)
        phase_next = P_CMD_IDLE;
      else
        phase_next = P_WRITE;
    end else begin
      case (phase)
        P_ERR1:     phase_next = P_ERR2;
        P_CMD_IDLE: begin
          if (in_reset || (cmd_idle && !layer_ok))
            phase_next = P_ERR1;
          else if (cmd_idle)
            phase_next = P_CMD_ANS;
        end
        P_CMD_ANS: begin
          if (in_reset)
            phase_next = P_ERR1;
          else if (ans_valid)
            phase_next = ans_ok ? P_CMD_OK : P_ERR1;
        end
        default:    phase_next = P_IDLE;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase         <= P_IDLE;
      dp_addr       <= 3'd0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      phase         <= phase_next;
      ahb_hreadyout <= (phase_next != P_ERR1) & (phase_next != P_CMD_IDLE) &
                       (phase_next != P_CMD_ANS);
      ahb_hresp     <= (phase_next == P_ERR1) | (phase_next == P_ERR2);
      if (ends && take)
        dp_addr <= ahb_haddr[4:2];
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
    end else if (phase == P_WRITE) begin
      if (dp_addr == A_LAYER) begin
        layer_pairs <= ahb_hwdata[5:0];
        layer_dense <= ahb_hwdata[8];
        layer_clear <= ahb_hwdata[9];
        layer_drain <= ahb_hwdata[10];
      end
      if (dp_addr == A_TILES)
        tiles <= ahb_hwdata[15:0];
    end
  end

  // Read data of the data phase
  always_comb begin
    ahb_hrdata = 32'd0;
    if (phase == P_READ) begin
      case (dp_addr)
        A_ID:     ahb_hrdata = {16'h5753, 8'h01, 8'(COLUMNS)};
        A_LAYER:  ahb_hrdata = {21'd0, layer_drain, layer_clear, layer_dense, 2'd0, layer_pairs};
        A_TILES:  ahb_hrdata = {16'd0, tiles};
        A_STATUS: ahb_hrdata = {28'd0, st_queued, (st_queued != 2'd0), in_reset};
        A_DONE:   ahb_hrdata = {16'd0, st_done};
        default:  ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
