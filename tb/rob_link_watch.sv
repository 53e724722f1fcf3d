// ==========================================================================
// rob_link_watch.sv : clear command stable while the core samples it
// ==========================================================================

`timescale 1ns/1ps

module rob_link_watch (
  input logic       rst_n,
  input logic       req_sync,
  input logic       clear_valid,
  input logic [9:0] clear_qp
);

  import rob_ref_pkg::*;

  logic       held_valid;
  logic [9:0] held_qp;
  realtime    change_time = -1.0;

  // A change of the QP counts only while a clear is or was valid
  always @(clear_valid or clear_qp) begin
    if (clear_valid !== held_valid || (clear_qp !== held_qp && (clear_valid === 1'b1 || held_valid === 1'b1))) begin
      if (rst_n === 1'b1 && req_sync === 1'b1) begin
        report_error($sformatf("clear command changed from valid %b QP %h to valid %b QP %h while the core link's synchronized request is high",
                               held_valid, held_qp, clear_valid, clear_qp));
      end
      change_time = $realtime;
    end
    held_valid = clear_valid;
    held_qp    = clear_qp;
  end

  // The same instant as a rise of the request counts as high
  always @(posedge req_sync) begin
    if (rst_n === 1'b1 && change_time == $realtime) begin
      report_error($sformatf("clear command changed to valid %b QP %h as the core link's synchronized request rose",
                             clear_valid, clear_qp));
    end
  end

endmodule

bind rob_core_link rob_link_watch u_link_watch (
  .rst_n       (rst_n),
  .req_sync    (req_sync),
  .clear_valid (ring_clear_valid),
  .clear_qp    (ring_clear_qp)
);
