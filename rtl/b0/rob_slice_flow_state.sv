// ==========================================================================
// rob_slice_flow_state.sv : per-flow busy and error bits, revision B0
// ==========================================================================

module rob_slice_flow_state
  import rob_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 append_valid,
  input  logic [FLOW_BITS-1:0] append_flow,
  input  logic                 empty_valid,
  input  logic [FLOW_BITS-1:0] empty_flow,
  input  logic                 error_valid,
  input  logic [FLOW_BITS-1:0] error_flow,
  input  logic                 clear_valid,
  input  logic [FLOW_BITS-1:0] clear_flow,
  output logic [FLOWS-1:0]     busy,
  output logic [FLOWS-1:0]     in_error
);

  logic [FLOWS-1:0] append_select;
  logic [FLOWS-1:0] empty_select;
  logic [FLOWS-1:0] error_select;
  logic [FLOWS-1:0] clear_select;
  logic [FLOWS-1:0] busy_next;
  logic [FLOWS-1:0] in_error_next;

  // Flows are gated in groups of eight, numbered by flow[7:3]
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS     = FLOWS / GROUP_SIZE;
  localparam int GROUP_LSB  = $clog2(GROUP_SIZE);

  logic [GROUPS-1:0] append_group;
  logic [GROUPS-1:0] empty_group;
  logic [GROUPS-1:0] error_group;
  logic [GROUPS-1:0] clear_group;
  logic [GROUPS-1:0] group_enable;

  assign append_select = {FLOWS{append_valid}} & (FLOWS'(1) << append_flow);
  assign empty_select  = {FLOWS{empty_valid}} & (FLOWS'(1) << empty_flow);
  assign error_select  = {FLOWS{error_valid}} & (FLOWS'(1) << error_flow);

  // A clear applies only to a flow that is not busy, tested bit by bit so
  // that no lookup of the busy bit stands in front of the decoder
  assign clear_select = {FLOWS{clear_valid}} & (FLOWS'(1) << clear_flow) & ~busy;

  // An append in the cycle of the empty mark keeps the flow busy
  assign busy_next     = (busy & ~empty_select) | append_select;
  assign in_error_next = (in_error & ~clear_select) | error_select;

  // Group decoders
  assign append_group = {GROUPS{append_valid}} & (GROUPS'(1) << append_flow[FLOW_BITS-1:GROUP_LSB]);
  assign empty_group  = {GROUPS{empty_valid}} & (GROUPS'(1) << empty_flow[FLOW_BITS-1:GROUP_LSB]);
  assign error_group  = {GROUPS{error_valid}} & (GROUPS'(1) << error_flow[FLOW_BITS-1:GROUP_LSB]);
  assign clear_group  = {GROUPS{clear_valid}} & (GROUPS'(1) << clear_flow[FLOW_BITS-1:GROUP_LSB]);

  // A group's clock runs in reset and in a cycle that appends to, empties,
  // puts in error or clears one of its flows. The clear opens the gate even
  // when its flow is busy, which keeps the busy lookup out of the enable.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP_SIZE;

    logic group_clk;

    assign group_enable[group] = ~rst_n
                               | append_group[group]
                               | empty_group[group]
                               | error_group[group]
                               | clear_group[group];

    rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_enable[group]),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        busy[FIRST +: GROUP_SIZE]     <= '0;
        in_error[FIRST +: GROUP_SIZE] <= '0;
      end else begin
        busy[FIRST +: GROUP_SIZE]     <= busy_next[FIRST +: GROUP_SIZE];
        in_error[FIRST +: GROUP_SIZE] <= in_error_next[FIRST +: GROUP_SIZE];
      end
    end
  end

endmodule
