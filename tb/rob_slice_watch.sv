// ==========================================================================
// rob_slice_watch.sv : last bit of error releases from slice pins
// ==========================================================================

`timescale 1ns/1ps

module rob_slice_watch #(
  parameter int SLICE = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       alloc_valid,
  input logic [7:0] alloc_flow,
  input logic       rel_valid,
  input logic       rel_error,
  input logic [7:0] rel_flow
);

  import rob_ref_pkg::*;

  longint         outstanding [FLOWS_PER_SLICE][$];
  bit             in_reset = 1'b0;
  longint         now;
  bit [9:0]       qp;
  slice_release_t seen;
  slice_alloc_t   alloc;

  initial begin
    watch_on = 1'b1;
  end

  // Pins are sampled mid-cycle and numbered as the testbench counts cycles
  always @(negedge clk) begin
    now = error_cycle + 1;
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        for (int f = 0; f < FLOWS_PER_SLICE; f++) begin
          outstanding[f].delete();
          watch_releases[{8'(f), 2'(SLICE)}].delete();
        end
      end
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;

      // Release: last when no allocation of the flow from cycle r-4 or
      // earlier is left
      if (rel_valid === 1'b1) begin
        qp = {rel_flow, 2'(SLICE)};
        if (outstanding[rel_flow].size() == 0) begin
          report_error($sformatf("slice %0d released flow %0d, which holds no allocation", SLICE, rel_flow));
        end else begin
          void'(outstanding[rel_flow].pop_front());
        end
        if (rel_error === 1'b1) begin
          seen.release_cycle = now;
          seen.last          = outstanding[rel_flow].size() == 0 || outstanding[rel_flow][0] > now - 4;
          watch_releases[qp].push_back(seen);
        end
      end

      // Allocation
      if (alloc_valid === 1'b1) begin
        outstanding[alloc_flow].push_back(now);
        alloc.qp          = {alloc_flow, 2'(SLICE)};
        alloc.alloc_cycle = now;
        watch_allocs.push_back(alloc);
      end
    end
  end

endmodule

bind rob_top rob_slice_watch #(.SLICE(0)) u_slice_watch0 (
  .clk         (clk),
  .rst_n       (u_slice0.rst_n),
  .alloc_valid (u_slice0.alloc_valid),
  .alloc_flow  (u_slice0.alloc_flow),
  .rel_valid   (u_slice0.rel_valid),
  .rel_error   (u_slice0.rel_error),
  .rel_flow    (u_slice0.rel_flow)
);

bind rob_top rob_slice_watch #(.SLICE(1)) u_slice_watch1 (
  .clk         (clk),
  .rst_n       (u_slice1.rst_n),
  .alloc_valid (u_slice1.alloc_valid),
  .alloc_flow  (u_slice1.alloc_flow),
  .rel_valid   (u_slice1.rel_valid),
  .rel_error   (u_slice1.rel_error),
  .rel_flow    (u_slice1.rel_flow)
);

bind rob_top rob_slice_watch #(.SLICE(2)) u_slice_watch2 (
  .clk         (clk),
  .rst_n       (u_slice2.rst_n),
  .alloc_valid (u_slice2.alloc_valid),
  .alloc_flow  (u_slice2.alloc_flow),
  .rel_valid   (u_slice2.rel_valid),
  .rel_error   (u_slice2.rel_error),
  .rel_flow    (u_slice2.rel_flow)
);

bind rob_top rob_slice_watch #(.SLICE(3)) u_slice_watch3 (
  .clk         (clk),
  .rst_n       (u_slice3.rst_n),
  .alloc_valid (u_slice3.alloc_valid),
  .alloc_flow  (u_slice3.alloc_flow),
  .rel_valid   (u_slice3.rel_valid),
  .rel_error   (u_slice3.rel_error),
  .rel_flow    (u_slice3.rel_flow)
);
