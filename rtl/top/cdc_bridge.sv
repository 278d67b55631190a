// Command and status crossings between hclk and clk
//
// Compute reset as seen in hclk: rst_n through a sync_2ff on hclk. It resets
// the hclk side of both crossings (not hresetn), so a fabric reset never
// clears a command in flight or the status copy.
//
// Command (hclk -> clk), four-phase. The hclk side writes the command bank
// (no reset) when the handshake is idle and raises req; the bank is held until
// the handshake is idle again. The clk side takes req through a sync_2ff and,
// with req seen high, takes the bank (qualified by the synchronized req) into
// the queue if there is room, sets ok to the outcome and raises ack. It drops
// ack when it sees req low. After its reset it waits for req low before it
// answers any request, with its ready level low meanwhile. The hclk side takes
// ack and ready through sync_2ff's, takes ok (qualified by the synchronized
// ack) when it sees ack high, and abandons the request with a refusal when it
// sees ready low; it is idle again when it sees ack low, and offers a new
// request only while it sees ready high.
//
// Status (clk -> hclk), four-phase loop. With sack seen low, the clk side
// copies its status (queued, done) into the status bank and raises sreq. The
// hclk side, seeing sreq high, copies the bank (qualified by the synchronized
// sreq) and raises sack. The clk side drops sreq when it sees sack high, the
// hclk side drops sack when it sees sreq low, and the loop repeats.
module cdc_bridge (
  // clk side
  input  logic        clk,
  input  logic        rst_n,          // synchronized compute reset
  input  logic        rst_raw_n,      // compute reset pin, for the hclk view

  output logic        compute_enqueue,
  output logic [4:0]  compute_pairs,  // pairs modulo 32: 32 is 0
  output logic        compute_dense,
  output logic        compute_clear,
  output logic        compute_drain,
  output logic [15:0] compute_tiles,
  input  logic        compute_room,
  input  logic [1:0]  compute_queued,
  input  logic [15:0] compute_done,

  // hclk side
  input  logic        hclk,
  output logic        fabric_in_reset,
  output logic        fabric_command_idle,
  input  logic        fabric_command_start,
  input  logic [4:0]  fabric_pairs,
  input  logic        fabric_dense,
  input  logic        fabric_clear,
  input  logic        fabric_drain,
  input  logic [15:0] fabric_tiles,
  output logic        fabric_answer_valid,
  output logic        fabric_answer_ok,
  output logic [1:0]  fabric_queued,
  output logic [15:0] fabric_done
);

  // ---------------------------------------------------------------------------
  // Compute reset as seen in hclk
  logic compute_rst_fabric_n;

  sync_2ff u_sync_rst_h (.clk(hclk), .d(rst_raw_n), .q(compute_rst_fabric_n));

  assign fabric_in_reset = ~compute_rst_fabric_n;

  // ---------------------------------------------------------------------------
  // Command, hclk side
  typedef enum logic [1:0] {FABRIC_IDLE, FABRIC_REQUEST, FABRIC_DRAIN} fabric_state_t;

  fabric_state_t fabric_state;
  logic          req_h;
  logic          ack_s;
  logic          rdy_s;
  logic          ack_c;
  logic          rdy_c;
  logic          ok_c;
  logic [4:0]    bank_pairs;
  logic          bank_dense;
  logic          bank_clear;
  logic          bank_drain;
  logic [15:0]   bank_tiles;

  sync_2ff u_sync_ack (.clk(hclk), .d(ack_c), .q(ack_s));
  sync_2ff u_sync_rdy (.clk(hclk), .d(rdy_c), .q(rdy_s));

  // A request is offered only while the clk side shows its ready level, so a
  // command just after the compute domain leaves reset waits rather than fail
  assign fabric_command_idle = (fabric_state == FABRIC_IDLE) & compute_rst_fabric_n & rdy_s;

  always_ff @(posedge hclk) begin
    if (!compute_rst_fabric_n) begin
      fabric_state        <= FABRIC_IDLE;
      req_h               <= 1'b0;
      fabric_answer_valid <= 1'b0;
      fabric_answer_ok    <= 1'b0;
    end else begin
      fabric_answer_valid <= 1'b0;
      case (fabric_state)
        FABRIC_IDLE: begin
          if (fabric_command_start) begin
            req_h        <= 1'b1;
            fabric_state <= FABRIC_REQUEST;
          end
        end
        FABRIC_REQUEST: begin
          if (ack_s) begin
            fabric_answer_ok    <= ok_c;
            fabric_answer_valid <= 1'b1;
            req_h               <= 1'b0;
            fabric_state        <= FABRIC_DRAIN;
          end else if (!rdy_s) begin
            fabric_answer_ok    <= 1'b0;
            fabric_answer_valid <= 1'b1;
            req_h               <= 1'b0;
            fabric_state        <= FABRIC_DRAIN;
          end
        end
        default: begin
          if (!ack_s)
            fabric_state <= FABRIC_IDLE;
        end
      endcase
    end
  end

  // The bank has no reset: it is read only while req is high
  always_ff @(posedge hclk) begin
    if (fabric_state == FABRIC_IDLE && fabric_command_start) begin
      bank_pairs <= fabric_pairs;
      bank_dense <= fabric_dense;
      bank_clear <= fabric_clear;
      bank_drain <= fabric_drain;
      bank_tiles <= fabric_tiles;
    end
  end

  // ---------------------------------------------------------------------------
  // Command, clk side
  typedef enum logic [1:0] {COMPUTE_WAIT, COMPUTE_IDLE, COMPUTE_ACKNOWLEDGE} compute_state_t;

  compute_state_t compute_state;
  logic           req_c;

  sync_2ff u_sync_req (.clk(clk), .d(req_h), .q(req_c));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_state <= COMPUTE_WAIT;
      rdy_c         <= 1'b0;
      ack_c         <= 1'b0;
      ok_c          <= 1'b0;
    end else begin
      case (compute_state)
        COMPUTE_WAIT: begin
          if (!req_c) begin
            compute_state <= COMPUTE_IDLE;
            rdy_c         <= 1'b1;
          end
        end
        COMPUTE_IDLE: begin
          if (req_c) begin
            ok_c          <= compute_room;
            ack_c         <= 1'b1;
            compute_state <= COMPUTE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!req_c) begin
            ack_c         <= 1'b0;
            compute_state <= COMPUTE_IDLE;
          end
        end
      endcase
    end
  end

  assign compute_enqueue = (compute_state == COMPUTE_IDLE) & req_c & compute_room;
  assign compute_pairs   = bank_pairs;
  assign compute_dense   = bank_dense;
  assign compute_clear   = bank_clear;
  assign compute_drain   = bank_drain;
  assign compute_tiles   = bank_tiles;

  // ---------------------------------------------------------------------------
  // Status loop
  logic        sreq_c;
  logic        sack_c;
  logic        sreq_h;
  logic        sack_h;
  logic [17:0] sbank_c;

  sync_2ff u_sync_sack (.clk(clk),  .d(sack_h), .q(sack_c));
  sync_2ff u_sync_sreq (.clk(hclk), .d(sreq_c), .q(sreq_h));

  always_ff @(posedge clk) begin
    if (!rst_n)
      sreq_c <= 1'b0;
    else if (!sreq_c && !sack_c)
      sreq_c <= 1'b1;
    else if (sreq_c && sack_c)
      sreq_c <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!sreq_c && !sack_c)
      sbank_c <= {compute_queued, compute_done};
  end

  always_ff @(posedge hclk) begin
    if (!compute_rst_fabric_n) begin
      sack_h        <= 1'b0;
      fabric_queued <= 2'd0;
      fabric_done   <= 16'd0;
    end else if (sreq_h && !sack_h) begin
      sack_h                       <= 1'b1;
      {fabric_queued, fabric_done} <= sbank_c;
    end else if (!sreq_h && sack_h) begin
      sack_h <= 1'b0;
    end
  end

endmodule
