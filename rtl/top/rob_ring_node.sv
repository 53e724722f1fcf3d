// ==========================================================================
// rob_ring_node.sv : register ring node and ring side of crossing
// ==========================================================================

module rob_ring_node
  import rob_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,
  input  logic                  core_ready,
  output logic                  ring_req,
  output logic                  ring_clear_valid,
  output logic [9:0]            ring_clear_qp,
  input  logic                  core_ack,
  input  logic [95:0]           counter_copy
);

  logic                  in_valid_q;
  logic [RING_WIDTH-1:0] in_data_q;
  logic                  out_valid_q;
  logic [RING_WIDTH-1:0] out_data_q;

  logic                  ready_sync;
  logic                  ack_sync;
  logic                  req_q;
  logic                  command_valid_q;
  logic [9:0]            command_qp_q;
  logic                  pending_q;
  logic [9:0]            pending_qp_q;
  logic [31:0]           dropped_q;
  logic [31:0]           ignored_q;
  logic [31:0]           faults_q;

  logic [9:0]            frame_clear_qp;
  logic [7:0]            frame_address;
  logic [3:0]            frame_node;
  logic                  frame_write;
  logic [1:0]            frame_status;
  logic                  addressed;
  logic                  take_clear;
  logic [1:0]            reply_status;
  logic                  reply_data_valid;
  logic [31:0]           reply_data;
  logic [RING_WIDTH-1:0] frame_next;

  // Synchronizers
  // Neither takes the ring reset, so that frames after a ring reset see the
  // core's state. Both are set through the crossing by the core reset.
  rob_sync u_ready_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  rob_sync u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  // Input stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q  <= '0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_data_q  <= ring_in_data;
    end
  end

  // Frame decode
  assign frame_clear_qp = in_data_q[9:0];
  assign frame_address  = in_data_q[39:32];
  assign frame_node     = in_data_q[43:40];
  assign frame_write    = in_data_q[44];
  assign frame_status   = in_data_q[46:45];
  assign addressed      = in_valid_q & (frame_node == NODE_ID) & (frame_status == RING_NEW);

  // Register access
  always_comb begin
    reply_status     = RING_NO_REG;
    reply_data_valid = 1'b0;
    reply_data       = '0;
    take_clear       = 1'b0;
    case (frame_address)
      REG_ID: begin
        if (!frame_write) begin
          reply_status     = RING_DONE;
          reply_data_valid = 1'b1;
          reply_data       = BLOCK_ID;
        end
      end
      REG_STATUS: begin
        if (!frame_write) begin
          reply_status     = RING_DONE;
          reply_data_valid = 1'b1;
          reply_data       = {30'd0, pending_q, ready_sync};
        end
      end
      REG_FLOW_CLEAR: begin
        if (!frame_write) begin
          reply_status     = RING_DONE;
          reply_data_valid = 1'b1;
        end else if (ready_sync && !pending_q) begin
          reply_status = RING_DONE;
          take_clear   = addressed;
        end else begin
          reply_status = RING_RETRY;
        end
      end
      REG_RSP_DROPPED: begin
        if (!frame_write) begin
          reply_status     = RING_DONE;
          reply_data_valid = 1'b1;
          reply_data       = dropped_q;
        end
      end
      REG_CLEAR_IGNORED: begin
        if (!frame_write) begin
          reply_status     = RING_DONE;
          reply_data_valid = 1'b1;
          reply_data       = ignored_q;
        end
      end
      REG_FAULTS: begin
        if (!frame_write) begin
          reply_status     = RING_DONE;
          reply_data_valid = 1'b1;
          reply_data       = faults_q;
        end
      end
      default: begin
        reply_status = RING_NO_REG;
      end
    endcase
  end

  always_comb begin
    frame_next = in_data_q;
    if (addressed) begin
      frame_next[46:45] = reply_status;
      if (reply_data_valid) begin
        frame_next[31:0] = reply_data;
      end
    end
  end

  // Output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else begin
      out_valid_q <= in_valid_q;
      out_data_q  <= frame_next;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

  // Clear waiting for the crossing
  // A ring reset keeps only a clear whose request is up and not yet
  // acknowledged, since the core may be applying it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending_q    <= req_q & command_valid_q & ~ack_sync;
      pending_qp_q <= '0;
    end else if (take_clear) begin
      pending_q    <= 1'b1;
      pending_qp_q <= frame_clear_qp;
    end else if (req_q && ack_sync && command_valid_q) begin
      pending_q    <= 1'b0;
    end
  end

  // Four-phase handshake, run continuously
  // The ring reset does not stop it, because the core may sample the
  // command at any time while req is high. The command is loaded only in
  // the cycle in which req rises, once the core has seen req low and
  // dropped ack, and during a ring reset it carries no clear.
  always_ff @(posedge ring_clk) begin
    req_q <= ~ack_sync;
    if (!req_q && !ack_sync) begin
      command_valid_q <= pending_q & ring_rst_n;
      command_qp_q    <= pending_qp_q;
    end
  end

  // Counter copies
  // While the core is in reset or initializing its counters are zero
  always_ff @(posedge ring_clk) begin
    if (!ready_sync) begin
      dropped_q <= '0;
      ignored_q <= '0;
      faults_q  <= '0;
    end else if (req_q && ack_sync) begin
      dropped_q <= counter_copy[31:0];
      ignored_q <= counter_copy[63:32];
      faults_q  <= counter_copy[95:64];
    end
  end

  assign ring_req         = req_q;
  assign ring_clear_valid = command_valid_q;
  assign ring_clear_qp    = command_qp_q;

endmodule
