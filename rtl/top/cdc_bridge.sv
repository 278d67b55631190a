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

  output logic        c_enqueue,
  output logic [4:0]  c_pairs,        // pairs modulo 32: 32 is 0
  output logic        c_dense,
  output logic        c_clear,
  output logic        c_drain,
  output logic [15:0] c_tiles,
  input  logic        c_room,
  input  logic [1:0]  c_queued,
  input  logic [15:0] c_done,

  // hclk side
  input  logic        hclk,
  output logic        h_in_reset,
  output logic        h_cmd_idle,
  input  logic        h_cmd_start,
  input  logic [4:0]  h_pairs,
  input  logic        h_dense,
  input  logic        h_clear,
  input  logic        h_drain,
  input  logic [15:0] h_tiles,
  output logic        h_ans_valid,
  output logic        h_ans_ok,
  output logic [1:0]  h_queued,
  output logic [15:0] h_done
);

  // ---------------------------------------------------------------------------
  // Compute reset as seen in hclk
  logic crst_h_n;

  sync_2ff u_sync_rst_h (.clk(hclk), .d(rst_raw_n), .q(crst_h_n));

  assign h_in_reset = ~crst_h_n;

  // ---------------------------------------------------------------------------
  // Command, hclk side
  typedef enum logic [1:0] {H_IDLE, H_REQ, H_DRAIN} h_state_t;

  h_state_t    h_state;
  logic        req_h;
  logic        ack_s;
  logic        rdy_s;
  logic        ack_c;
  logic        rdy_c;
  logic        ok_c;
  logic [4:0]  bank_pairs;
  logic        bank_dense;
  logic        bank_clear;
  logic        bank_drain;
  logic [15:0] bank_tiles;

  sync_2ff u_sync_ack (.clk(hclk), .d(ack_c), .q(ack_s));
  sync_2ff u_sync_rdy (.clk(hclk), .d(rdy_c), .q(rdy_s));

  // A request is offered only while the clk side shows its ready level, so a
  // command just after the compute domain leaves reset waits rather than fail
  assign h_cmd_idle = (h_state == H_IDLE) & crst_h_n & rdy_s;

  always_ff @(posedge hclk) begin
    if (!crst_h_n) begin
      h_state     <= H_IDLE;
      req_h       <= 1'b0;
      h_ans_valid <= 1'b0;
      h_ans_ok    <= 1'b0;
    end else begin
      h_ans_valid <= 1'b0;
      case (h_state)
        H_IDLE: begin
          if (h_cmd_start) begin
            req_h   <= 1'b1;
            h_state <= H_REQ;
          end
        end
        H_REQ: begin
          if (ack_s) begin
            h_ans_ok    <= ok_c;
            h_ans_valid <= 1'b1;
            req_h       <= 1'b0;
            h_state     <= H_DRAIN;
          end else if (!rdy_s) begin
            h_ans_ok    <= 1'b0;
            h_ans_valid <= 1'b1;
            req_h       <= 1'b0;
            h_state     <= H_DRAIN;
          end
        end
        default: begin
          if (!ack_s)
            h_state <= H_IDLE;
        end
      endcase
    end
  end

  // The bank has no reset: it is read only while req is high
  always_ff @(posedge hclk) begin
    if (h_state == H_IDLE && h_cmd_start) begin
      bank_pairs <= h_pairs;
      bank_dense <= h_dense;
      bank_clear <= h_clear;
      bank_drain <= h_drain;
      bank_tiles <= h_tiles;
    end
  end

  // ---------------------------------------------------------------------------
  // Command, clk side
  typedef enum logic [1:0] {C_WAIT, C_IDLE, C_ACK} c_state_t;

  c_state_t c_state;
  logic     req_c;

  sync_2ff u_sync_req (.clk(clk), .d(req_h), .q(req_c));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_state <= C_WAIT;
      rdy_c   <= 1'b0;
      ack_c   <= 1'b0;
      ok_c    <= 1'b0;
    end else begin
      case (c_state)
        C_WAIT: begin
          if (!req_c) begin
            c_state <= C_IDLE;
            rdy_c   <= 1'b1;
          end
        end
        C_IDLE: begin
          if (req_c) begin
            ok_c    <= c_room;
            ack_c   <= 1'b1;
            c_state <= C_ACK;
          end
        end
        default: begin
          if (!req_c) begin
            ack_c   <= 1'b0;
            c_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  assign c_enqueue = (c_state == C_IDLE) & req_c & c_room;
  assign c_pairs   = bank_pairs;
  assign c_dense   = bank_dense;
  assign c_clear   = bank_clear;
  assign c_drain   = bank_drain;
  assign c_tiles   = bank_tiles;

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
      sbank_c <= {c_queued, c_done};
  end

  always_ff @(posedge hclk) begin
    if (!crst_h_n) begin
      sack_h   <= 1'b0;
      h_queued <= 2'd0;
      h_done   <= 16'd0;
    end else if (sreq_h && !sack_h) begin
      sack_h              <= 1'b1;
      {h_queued, h_done}  <= sbank_c;
    end else if (!sreq_h && sack_h) begin
      sack_h <= 1'b0;
    end
  end

endmodule
