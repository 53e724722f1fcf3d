// ==========================================================================
// rob_tb.sv : self-checking testbench of rob_top
// ==========================================================================

`timescale 1ns/1ps

module rob_tb;

  import rob_ref_pkg::*;

  // ========================================================================
  // Run options
  // ========================================================================

  real         period_ns   = 1.176;
  real         ring_period = 5.0;
  string       test_name   = "workload";
  int unsigned seed        = 1;
  int unsigned age_count   = 34000;
  bit          wrap_run    = 1'b1;
  real         watchdog_ns = 200000.0;

  // ========================================================================
  // Clocks, resets and ports
  // ========================================================================

  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;

  logic         wr_valid       = 1'b0;
  logic [127:0] wr_data        = '0;
  logic         wr_ready;
  logic         xlt_req_valid;
  logic         xlt_req_ready  = 1'b0;
  logic [95:0]  xlt_req_data;
  logic         xlt_rsp_valid  = 1'b0;
  logic         xlt_rsp_ready;
  logic [127:0] xlt_rsp_data   = '0;
  logic         dma_valid;
  logic         dma_ready      = 1'b0;
  logic [127:0] dma_data;
  logic         err_valid;
  logic         err_ready      = 1'b0;
  logic [63:0]  err_data;
  logic         ring_in_valid  = 1'b0;
  logic [47:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en        = 1'b0;
  logic [59:0]  scan_in        = '0;
  logic [59:0]  scan_out;

  always #(period_ns / 2.0) clk = ~clk;
  always #(ring_period / 2.0) ring_clk = ~ring_clk;

  rob_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .xlt_req_valid  (xlt_req_valid),
    .xlt_req_ready  (xlt_req_ready),
    .xlt_req_data   (xlt_req_data),
    .xlt_rsp_valid  (xlt_rsp_valid),
    .xlt_rsp_ready  (xlt_rsp_ready),
    .xlt_rsp_data   (xlt_rsp_data),
    .dma_valid      (dma_valid),
    .dma_ready      (dma_ready),
    .dma_data       (dma_data),
    .err_valid      (err_valid),
    .err_ready      (err_ready),
    .err_data       (err_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ========================================================================
  // Model and testbench state
  // ========================================================================

  rob_model      model      = new();
  rob_ring_model ring_model = null;

  longint      cycle              = 0;
  int unsigned error_limit        = 40;

  // Traffic knobs
  localparam int GEN_SWEEP = 0;
  localparam int GEN_LIST  = 1;
  localparam int GEN_MIX   = 2;

  int unsigned wr_valid_pct       = 100;
  int unsigned xlt_req_ready_pct  = 100;
  int unsigned dma_ready_pct      = 100;
  int unsigned err_ready_pct      = 100;
  bit          gen_on             = 1'b0;
  int unsigned gen_left           = 0;
  int          gen_mode           = GEN_SWEEP;
  bit [9:0]    gen_list [$];
  bit [9:0]    gen_hot [16];
  int unsigned gen_burst_pct      = 0;
  bit [9:0]    gen_last           = '0;
  bit [9:0]    sweep_order [QPS];
  int unsigned sweep_pos          = 0;
  bit          qp_blocked [QPS];
  bit [127:0]  wr_queue [$];

  // Translation unit knobs
  int unsigned lat_min            = 2;
  int unsigned lat_max            = 8;
  int unsigned fault_pct          = 0;
  int unsigned miss_pct           = 0;
  int unsigned miss_min           = 100;
  int unsigned miss_max           = 1000;
  int unsigned dup_pct            = 0;
  bit          hold_qp [QPS];
  bit          fault_plan [int];
  rob_request  pending [$];
  bit [127:0]  inject_queue [$];

  // Interface driver state
  bit          wr_cur             = 1'b0;
  bit [127:0]  wr_cur_data        = '0;
  bit          rsp_cur            = 1'b0;
  bit [127:0]  rsp_cur_data       = '0;
  bit          xlt_req_ready_next = 1'b0;
  bit [127:0]  filler             = '0;
  bit          dma_ready_next     = 1'b0;
  bit          err_ready_next     = 1'b0;

  // Core reset tracking
  bit          core_reset_seen    = 1'b0;
  bit          reset_wiped        = 1'b0;
  longint      reset_fall_cycle   = 0;
  longint      reset_rise_cycle   = 0;
  bit          wr_ready_up        = 1'b0;
  bit          rsp_ready_up       = 1'b0;
  bit          init_late_shown    = 1'b0;
  bit          core_up            = 1'b0;
  realtime     core_fall_time     = 0.0;
  realtime     core_ready_time    = 0.0;
  int unsigned core_resets        = 0;
  longint      init_cycles_max    = 0;

  // Output checks
  bit          prev_req_valid     = 1'b0;
  bit          prev_req_fire      = 1'b0;
  bit [95:0]   prev_req_data      = '0;
  bit          prev_dma_valid     = 1'b0;
  bit          prev_dma_fire      = 1'b0;
  bit [127:0]  prev_dma_data      = '0;
  bit          prev_err_valid     = 1'b0;
  bit          prev_err_fire      = 1'b0;
  bit [63:0]   prev_err_data      = '0;
  bit          prev_in_reset      = 1'b1;

  // Statistics and traces
  longint      accept_count       = 0;
  longint      req_count          = 0;
  longint      rsp_count          = 0;
  longint      dma_count          = 0;
  longint      err_count          = 0;
  longint      dma_slice_count [SLICES];
  longint      dma_rise_cycle     = 0;
  bit          dma_valid_seen     = 1'b0;
  bit          trace_on           = 1'b0;
  bit [9:0]    trace_qp [$];
  bit [15:0]   trace_seq [$];
  longint      trace_cycle [$];
  longint      trace_rise [$];
  bit          background_on      = 1'b0;
  int unsigned age_pairs          = 0;

  // Ring state
  longint          ring_cycle        = 0;
  bit              ring_reset_seen   = 1'b0;
  longint          ring_fall         = 0;
  longint          ring_rise         = 64'h7FFF_FFFF_FFFF;
  bit              hist_valid [4];
  bit [47:0]       hist_data [4];
  rob_ring_command hist_command [4];
  realtime         hist_time [4];
  rob_ring_command ring_queue [$];
  rob_ring_command ring_active       = null;
  bit              ring_inflight     = 1'b0;
  int unsigned     ring_gap          = 0;
  int unsigned     ring_retry_gap    = 1;
  int unsigned     ring_noise_pct    = 30;
  bit              ring_next_valid   = 1'b0;
  bit [47:0]       ring_next_data    = '0;
  rob_ring_command ring_next_command = null;
  rob_ring_command ring_in_command   = null;
  realtime         last_take_time    = -1.0;
  realtime         last_reset_time   = 0.0;
  longint          ring_frames       = 0;
  longint          ring_addressed    = 0;
  bit              reset_hold        = 1'b0;
  bit              background_busy   = 1'b0;
  int unsigned     after_reset_returned [3];
  int unsigned     after_reset_lost [3];

  initial begin
    for (int q = 0; q < QPS; q++) begin
      qp_blocked[q]  = 1'b0;
      hold_qp[q]     = 1'b0;
      sweep_order[q] = q[9:0];
    end
    for (int s = 0; s < SLICES; s++) begin
      dma_slice_count[s] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      hist_valid[i]   = 1'b0;
      hist_data[i]    = '0;
      hist_command[i] = null;
      hist_time[i]    = 0.0;
    end
    for (int i = 0; i < 16; i++) begin
      gen_hot[i] = '0;
    end
    for (int i = 0; i < 3; i++) begin
      after_reset_returned[i] = 0;
      after_reset_lost[i]     = 0;
    end
    ring_model = new(model);
  end

  // ========================================================================
  // Helpers
  // ========================================================================

  function automatic int plan_key(bit [9:0] qp, bit [15:0] seq);
    return {6'd0, qp, seq};
  endfunction

  function automatic void shuffle_sweep();
    bit [9:0]    swap;
    int unsigned other;
    for (int i = QPS - 1; i > 0; i--) begin
      other              = rng_range(0, i);
      swap               = sweep_order[i];
      sweep_order[i]     = sweep_order[other];
      sweep_order[other] = swap;
    end
  endfunction

  function automatic bit [127:0] make_work(bit [9:0] qp);
    bit [31:0] upper;
    upper = rng32();
    return {upper[21:0], qp, rng32(), rng64()};
  endfunction

  function automatic rob_request find_live(bit [9:0] qp, bit [15:0] seq);
    for (int i = 0; i < model.live[qp].size(); i++) begin
      if (model.live[qp][i].seq == seq) begin
        return model.live[qp][i];
      end
    end
    return null;
  endfunction

  // Null-safe request state
  function automatic bit is_issued(rob_request request);
    if (request == null) begin
      return 1'b0;
    end
    return request.issued;
  endfunction

  function automatic bit is_gone(rob_request request);
    if (request == null) begin
      return 1'b1;
    end
    return request.released || request.dropped;
  endfunction

  function automatic bit input_idle();
    return wr_queue.size() == 0 && !wr_cur && !(gen_on && gen_left != 0);
  endfunction

  function automatic bit drained();
    return model.live_total == 0 && input_idle() && pending.size() == 0 && !rsp_cur && inject_queue.size() == 0;
  endfunction

  // ========================================================================
  // Work request generator
  // ========================================================================

  function automatic bit pick_qp(output bit [9:0] qp);
    for (int attempt = 0; attempt < 64; attempt++) begin
      if (gen_burst_pct != 0 && rng_percent(gen_burst_pct)) begin
        qp = gen_last;
      end else begin
        case (gen_mode)
          GEN_SWEEP: begin
            qp        = sweep_order[sweep_pos];
            sweep_pos = sweep_pos + 1;
            if (sweep_pos == QPS) begin
              shuffle_sweep();
              sweep_pos = 0;
            end
          end
          GEN_LIST: begin
            qp = gen_list[rng_range(0, gen_list.size() - 1)];
          end
          default: begin
            if (rng_percent(40)) begin
              qp = gen_hot[rng_range(0, 15)];
            end else begin
              qp = rng_range(0, QPS - 1);
            end
          end
        endcase
      end
      if (!qp_blocked[qp]) begin
        gen_last = qp;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit next_work(output bit [127:0] data);
    bit [9:0] qp;
    if (wr_queue.size() != 0) begin
      data = wr_queue.pop_front();
      return 1'b1;
    end
    if (gen_on && gen_left != 0) begin
      if (pick_qp(qp)) begin
        data     = make_work(qp);
        gen_left = gen_left - 1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ========================================================================
  // Translation unit model
  // ========================================================================

  function automatic void responder_add(rob_request request);
    if (fault_plan.exists(plan_key(request.qp, request.seq))) begin
      request.plan_fault = fault_plan[plan_key(request.qp, request.seq)];
    end else begin
      request.plan_fault = fault_pct != 0 && rng_percent(fault_pct);
    end
    request.hold = hold_qp[request.qp];
    if (miss_pct != 0 && rng_percent(miss_pct)) begin
      request.due = cycle + rng_range(miss_min, miss_max);
    end else begin
      request.due = cycle + rng_range(lat_min, lat_max);
    end
    pending.push_back(request);
  endfunction

  // A request issued before a core reset never gets its response
  function automatic void responder_flush();
    pending.delete();
    inject_queue.delete();
    rsp_cur     = 1'b0;
  endfunction

  // Duplicate of a response whose entry surely keeps its request: an
  // earlier request of the same QP still waits, so no release can free it
  function automatic bit blocked_duplicate(output bit [127:0] data);
    rob_request waiting_request;
    bit [9:0]   qp;
    if (pending.size() == 0) begin
      return 1'b0;
    end
    waiting_request = pending[rng_range(0, pending.size() - 1)];
    qp = waiting_request.qp;
    for (int i = 0; i < model.live[qp].size(); i++) begin
      if (model.live[qp][i].responded && model.live[qp][i].seq - waiting_request.seq < 16'h8000 &&
          model.live[qp][i] != waiting_request) begin
        data = {rng64(), rng64()};
        data[73:64] = model.live[qp][i].tag;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void responder_pick();
    int unsigned eligible;
    int unsigned choice;
    int          index;
    longint      oldest_due;
    rob_request  request;
    bit [127:0]  data;

    if (inject_queue.size() != 0) begin
      rsp_cur      = 1'b1;
      rsp_cur_data = inject_queue.pop_front();
      return;
    end
    if (dup_pct != 0 && rng_percent(dup_pct)) begin
      if (blocked_duplicate(data)) begin
        rsp_cur      = 1'b1;
        rsp_cur_data = data;
        return;
      end
    end

    // Out of order: the oldest due half of the time, else any that is due
    eligible   = 0;
    index      = -1;
    oldest_due = 0;
    foreach (pending[i]) begin
      if (!pending[i].hold && pending[i].due <= cycle) begin
        if (eligible == 0 || pending[i].due < oldest_due) begin
          oldest_due = pending[i].due;
          index      = i;
        end
        eligible++;
      end
    end
    if (eligible == 0) begin
      return;
    end
    if (eligible > 1 && rng_percent(50)) begin
      choice = rng_range(0, eligible - 1);
      foreach (pending[i]) begin
        if (!pending[i].hold && pending[i].due <= cycle) begin
          if (choice == 0) begin
            index = i;
          end
          choice--;
        end
      end
    end
    request = pending[index];
    pending.delete(index);
    data         = {rng64(), rng64()};
    data[73:64]  = request.tag;
    data[74]     = request.plan_fault;
    rsp_cur      = 1'b1;
    rsp_cur_data = data;
  endfunction

  // ========================================================================
  // Core clock: monitors, scoreboard and drivers
  // ========================================================================

  always @(posedge clk) begin : core_engine
    bit wr_fire;
    bit req_fire;
    bit rsp_fire;
    bit dma_fire;
    bit err_fire;
    bit quiet_ready;
    bit quiet_valid;
    bit exempt;
    rob_request request;

    cycle       = cycle + 1;
    error_cycle = cycle;

    // Core reset
    if (rst_n !== 1'b1) begin
      if (!core_reset_seen) begin
        core_reset_seen  = 1'b1;
        reset_wiped      = 1'b0;
        reset_fall_cycle = cycle;
        wr_ready_up      = 1'b0;
        rsp_ready_up     = 1'b0;
        init_late_shown  = 1'b0;
        core_up          = 1'b0;
        core_fall_time   = $realtime;
        last_reset_time  = $realtime;
        ring_model.write_must_take = 1'b0;
        core_resets++;
      end
    end else if (core_reset_seen) begin
      core_reset_seen  = 1'b0;
      reset_rise_cycle = cycle;
    end
    if (core_reset_seen && !reset_wiped && cycle >= reset_fall_cycle + 4) begin
      reset_wiped = 1'b1;
      model.core_reset($realtime);
      responder_flush();
    end

    // Initialization after the reset
    if (reset_wiped && !core_reset_seen) begin
      if (wr_ready === 1'b1 && !wr_ready_up) begin
        wr_ready_up     = 1'b1;
        core_up         = 1'b1;
        core_ready_time = $realtime;
        if (cycle - reset_rise_cycle > init_cycles_max) begin
          init_cycles_max = cycle - reset_rise_cycle;
        end
      end
      if (xlt_rsp_ready === 1'b1) begin
        rsp_ready_up = 1'b1;
      end
      if ((!wr_ready_up || !rsp_ready_up) && cycle - reset_rise_cycle > 200 && !init_late_shown) begin
        report_error($sformatf("wr_ready %0d xlt_rsp_ready %0d still low %0d cycles after the core reset", wr_ready_up, rsp_ready_up, cycle - reset_rise_cycle));
        init_late_shown = 1'b1;
      end
    end

    // Quiet ports during reset and initialization
    quiet_ready = reset_wiped && core_reset_seen;
    quiet_valid = reset_wiped && !wr_ready_up;
    if (quiet_ready) begin
      if (wr_ready !== 1'b0) begin
        report_error($sformatf("wr_ready is %b during the core reset", wr_ready));
      end
      if (xlt_rsp_ready !== 1'b0) begin
        report_error($sformatf("xlt_rsp_ready is %b during the core reset", xlt_rsp_ready));
      end
    end
    if (reset_wiped && !core_reset_seen && !wr_ready_up && wr_ready !== 1'b0) begin
      report_error($sformatf("wr_ready is %b during initialization", wr_ready));
    end
    if (reset_wiped && !core_reset_seen && !rsp_ready_up && xlt_rsp_ready !== 1'b0) begin
      report_error($sformatf("xlt_rsp_ready is %b during initialization", xlt_rsp_ready));
    end
    if (quiet_valid) begin
      if (xlt_req_valid !== 1'b0) begin
        report_error($sformatf("xlt_req_valid is %b during reset or initialization", xlt_req_valid));
      end
      if (dma_valid !== 1'b0) begin
        report_error($sformatf("dma_valid is %b during reset or initialization", dma_valid));
      end
      if (err_valid !== 1'b0) begin
        report_error($sformatf("err_valid is %b during reset or initialization", err_valid));
      end
    end

    // Known control outputs once the first reset has acted
    if (reset_wiped && !quiet_valid) begin
      if ($isunknown(wr_ready) || $isunknown(xlt_req_valid) || $isunknown(xlt_rsp_ready) ||
          $isunknown(dma_valid) || $isunknown(err_valid)) begin
        report_error($sformatf("unknown control output: wr_ready %b xlt_req_valid %b xlt_rsp_ready %b dma_valid %b err_valid %b",
                               wr_ready, xlt_req_valid, xlt_rsp_ready, dma_valid, err_valid));
      end
      if (xlt_req_valid === 1'b1 && $isunknown(xlt_req_data)) begin
        report_error($sformatf("unknown xlt_req_data %h", xlt_req_data));
      end
      if (dma_valid === 1'b1 && $isunknown(dma_data)) begin
        report_error($sformatf("unknown dma_data %h", dma_data));
      end
      if (err_valid === 1'b1 && $isunknown(err_data)) begin
        report_error($sformatf("unknown err_data %h", err_data));
      end
    end

    // Transfers
    wr_fire  = wr_valid && (wr_ready === 1'b1);
    req_fire = (xlt_req_valid === 1'b1) && xlt_req_ready;
    rsp_fire = xlt_rsp_valid && (xlt_rsp_ready === 1'b1);
    dma_fire = (dma_valid === 1'b1) && dma_ready;
    err_fire = (err_valid === 1'b1) && err_ready;

    // Valid held and data stable until the transfer
    exempt = core_reset_seen || prev_in_reset;
    if (!exempt && prev_req_valid && !prev_req_fire) begin
      if (xlt_req_valid !== 1'b1) begin
        report_error("xlt_req_valid fell before its transfer");
      end else if (xlt_req_data !== prev_req_data) begin
        report_error($sformatf("xlt_req_data changed from %h to %h before its transfer", prev_req_data, xlt_req_data));
      end
    end
    if (!exempt && prev_dma_valid && !prev_dma_fire) begin
      if (dma_valid !== 1'b1) begin
        report_error("dma_valid fell before its transfer");
      end else if (dma_data !== prev_dma_data) begin
        report_error($sformatf("dma_data changed from %h to %h before its transfer", prev_dma_data, dma_data));
      end
    end
    if (!exempt && prev_err_valid && !prev_err_fire) begin
      if (err_valid !== 1'b1) begin
        report_error("err_valid fell before its transfer");
      end else if (err_data !== prev_err_data) begin
        report_error($sformatf("err_data changed from %h to %h before its transfer", prev_err_data, err_data));
      end
    end
    prev_req_valid = (xlt_req_valid === 1'b1);
    prev_req_fire  = req_fire;
    prev_req_data  = xlt_req_data;
    prev_dma_valid = (dma_valid === 1'b1);
    prev_dma_fire  = dma_fire;
    prev_dma_data  = dma_data;
    prev_err_valid = (err_valid === 1'b1);
    prev_err_fire  = err_fire;
    prev_err_data  = err_data;
    prev_in_reset  = core_reset_seen;

    if (dma_valid === 1'b1 && !dma_valid_seen) begin
      dma_rise_cycle = cycle;
      if (trace_on) begin
        trace_rise.push_back(cycle);
      end
    end
    dma_valid_seen = (dma_valid === 1'b1);

    // Scoreboard
    if (wr_fire) begin
      request      = model.accept(wr_data, cycle);
      accept_count = accept_count + 1;
      wr_cur       = 1'b0;
    end
    if (req_fire) begin
      request   = model.translate(xlt_req_data, cycle);
      req_count = req_count + 1;
      if (request != null && !core_reset_seen) begin
        responder_add(request);
      end
    end
    if (rsp_fire) begin
      request   = model.respond(xlt_rsp_data, cycle, $realtime);
      rsp_count = rsp_count + 1;
      rsp_cur   = 1'b0;
    end
    if (dma_fire || err_fire) begin
      model.release_cycle(dma_fire, dma_data, err_fire, err_data, cycle);
      if (dma_fire) begin
        dma_count = dma_count + 1;
        dma_slice_count[dma_data[97:96]]++;
      end
      if (err_fire) begin
        err_count = err_count + 1;
      end
      if (trace_on && dma_fire) begin
        trace_qp.push_back(dma_data[105:96]);
        trace_seq.push_back(dma_data[121:106]);
        trace_cycle.push_back(cycle);
      end
      if (trace_on && err_fire) begin
        trace_qp.push_back(err_data[9:0]);
        trace_seq.push_back(err_data[25:10]);
        trace_cycle.push_back(cycle);
      end
    end

    // Next work request, kept until its transfer
    if (!wr_cur) begin
      if (wr_valid_pct >= 100 || rng_percent(wr_valid_pct)) begin
        wr_cur = next_work(wr_cur_data);
      end
    end

    // Next response; the translation unit shares the core reset
    if (!rsp_cur && !core_reset_seen) begin
      responder_pick();
    end

    // Ready patterns
    xlt_req_ready_next = (xlt_req_ready_pct >= 100) || rng_percent(xlt_req_ready_pct);
    dma_ready_next     = (dma_ready_pct >= 100) || rng_percent(dma_ready_pct);
    err_ready_next     = (err_ready_pct >= 100) || rng_percent(err_ready_pct);

    if (error_count > error_limit) begin
      $display("BENCH FAIL %0d errors, stopped in cycle %0d", error_count, cycle);
      $finish;
    end
  end

  // Inputs change half a cycle away from the sampling edge, and carry
  // filler data while not valid
  always @(negedge clk) begin
    filler        = {4{cycle[31:0] * 32'h9E37_79B1}};
    wr_valid      = wr_cur;
    wr_data       = wr_cur ? wr_cur_data : filler;
    xlt_rsp_valid = rsp_cur;
    xlt_rsp_data  = rsp_cur ? rsp_cur_data : ~filler;
    xlt_req_ready = xlt_req_ready_next;
    dma_ready     = dma_ready_next;
    err_ready     = err_ready_next;
  end

  // ========================================================================
  // Ring clock: frame checks and ring master
  // ========================================================================

  function automatic bit ring_window(longint first, longint last);
    return !(last < ring_fall || first > ring_rise + 1);
  endfunction

  function automatic void ring_result(rob_ring_command command, bit [47:0] frame_out, realtime input_time);
    bit [1:0] status;
    status = frame_out[46:45];
    if (!command.first_seen) begin
      command.first_seen   = 1'b1;
      command.first_status = status;
    end
    ring_inflight = 1'b0;
    if (command.write && command.address == ADDR_FLOW_CLEAR && status == FRAME_DONE) begin
      ring_model.pending_possible = 1'b1;
      last_take_time              = $realtime;
      if (command.count_ignored) begin
        model.clear_result(command.data[9:0], 1'b0, $realtime);
      end
    end
    if (!command.write && command.address == ADDR_STATUS && status == FRAME_DONE) begin
      if (!frame_out[1] && input_time > last_take_time) begin
        ring_model.pending_possible = 1'b0;
        if (frame_out[0] && input_time > last_reset_time) begin
          ring_model.write_must_take = 1'b1;
        end
      end
    end
    if (status == FRAME_RETRY) begin
      command.retries++;
      ring_gap = ring_retry_gap;
    end else begin
      command.status    = status;
      command.result    = frame_out[31:0];
      command.done      = 1'b1;
      ring_active       = null;
    end
  endfunction

  function automatic void ring_lost(rob_ring_command command);
    ring_inflight = 1'b0;
    ring_gap      = ring_retry_gap;
    if (command.write && command.address == ADDR_FLOW_CLEAR) begin
      ring_model.pending_possible = 1'b1;
      last_take_time              = $realtime;
    end
  endfunction

  function automatic bit [47:0] noise_frame(output bit valid);
    bit [47:0] frame;
    bit [31:0] pick;
    frame    = {ring_rng32(), ring_rng32()};
    frame[47] = 1'b0;
    valid    = 1'b1;
    pick     = ring_rng_range(0, 9);
    if (pick < 2) begin
      valid = 1'b0;
    end else if (pick < 5) begin
      if (frame[43:40] == 4'd0) begin
        frame[43:40] = 4'd1 + ring_rng_range(0, 14);
      end
    end else if (pick < 7) begin
      frame[43:40] = 4'd0;
      if (frame[46:45] == FRAME_NEW) begin
        frame[46:45] = 2'd1 + ring_rng_range(0, 2);
      end
    end else if (pick < 9) begin
      frame[43:40] = 4'd0;
      frame[46:45] = FRAME_NEW;
      frame[44]    = 1'b0;
      frame[39:32] = ring_rng_range(0, 7);
    end else begin
      frame[43:40] = 4'd0;
      frame[46:45] = FRAME_NEW;
      frame[44]    = 1'b1;
      if (frame[39:32] == ADDR_FLOW_CLEAR) begin
        frame[39:32] = ADDR_ID;
      end
    end
    return frame;
  endfunction

  always @(posedge ring_clk) begin : ring_engine
    int              slot;
    int              back;
    bit              window;
    bit              in_valid;
    bit [47:0]       in_data;
    rob_ring_command command;
    string           message;

    ring_cycle  = ring_cycle + 1;
    error_cycle = cycle;

    // Ring reset
    if (ring_rst_n !== 1'b1) begin
      if (!ring_reset_seen) begin
        ring_reset_seen = 1'b1;
        ring_fall       = ring_cycle;
        ring_rise       = 64'h7FFF_FFFF_FFFF;
        last_reset_time = $realtime;
        ring_model.write_must_take = 1'b0;
      end
    end else if (ring_reset_seen) begin
      ring_reset_seen = 1'b0;
      ring_rise       = ring_cycle;
    end

    // Frame sampled at this edge
    slot               = ring_cycle % 4;
    hist_valid[slot]   = (ring_in_valid === 1'b1);
    hist_data[slot]    = ring_in_data;
    hist_command[slot] = ring_in_command;
    hist_time[slot]    = $realtime;

    // Frame out now is the frame in two edges ago
    if (ring_cycle > 2) begin
      back     = (ring_cycle - 2) % 4;
      in_valid = hist_valid[back];
      in_data  = hist_data[back];
      command  = hist_command[back];
      window   = ring_window(ring_cycle - 2, ring_cycle);
      if (in_valid && ring_rise != 64'h7FFF_FFFF_FFFF && ring_cycle - 2 >= ring_rise && ring_cycle - 2 <= ring_rise + 2) begin
        if (ring_out_valid === 1'b1) begin
          after_reset_returned[ring_cycle - 2 - ring_rise]++;
        end else begin
          after_reset_lost[ring_cycle - 2 - ring_rise]++;
        end
      end
      if (ring_cycle >= ring_fall + 3 && ring_cycle <= ring_rise + 1) begin
        if (ring_out_valid !== 1'b0) begin
          report_error($sformatf("ring_out_valid is %b during the ring reset", ring_out_valid));
        end
        if (command != null) begin
          ring_lost(command);
        end
      end else if ($isunknown(ring_out_valid)) begin
        if (!window) begin
          report_error("ring_out_valid unknown");
        end
        if (command != null) begin
          ring_lost(command);
        end
      end else if (ring_out_valid === 1'b1) begin
        ring_frames++;
        if ($isunknown(ring_out_data)) begin
          report_error($sformatf("unknown ring_out_data %h", ring_out_data));
        end
        if (!in_valid) begin
          report_error($sformatf("ring_out frame %h two cycles after an empty slot", ring_out_data));
        end else begin
          ring_model.core_ready_certain = core_up && (hist_time[back] - core_ready_time > 60.0);
          ring_model.core_down_certain  = !core_up && (hist_time[back] - core_fall_time > 60.0);
          if (ring_model.addressed(in_data)) begin
            ring_addressed++;
          end
          message = ring_model.check(in_data, ring_out_data, $realtime, window);
          if (message != "") begin
            report_error(message);
          end
          if (command != null) begin
            ring_result(command, ring_out_data, hist_time[back]);
          end
        end
      end else begin
        if (in_valid && !window) begin
          report_error($sformatf("ring frame %h was lost", in_data));
        end
        if (command != null) begin
          ring_lost(command);
        end
      end
    end

    // Ring master: one command in flight, idle slots carry other traffic
    ring_next_command = null;
    ring_next_valid   = 1'b0;
    ring_next_data    = {ring_rng32(), ring_rng32()};
    if (ring_gap != 0) begin
      ring_gap--;
    end
    if (ring_active == null && ring_queue.size() != 0) begin
      ring_active = ring_queue.pop_front();
    end
    if (ring_active != null && !ring_inflight && ring_gap == 0) begin
      ring_next_valid   = 1'b1;
      ring_next_data    = ring_active.frame();
      ring_next_command = ring_active;
      ring_inflight     = 1'b1;
      ring_active.attempts++;
      if (ring_active.attempts > 2000) begin
        report_error($sformatf("ring command %h repeated 2000 times", ring_active.frame()));
        ring_active.done = 1'b1;
        ring_active      = null;
        ring_inflight    = 1'b0;
      end
    end else if (ring_noise_pct != 0 && ring_rng_range(0, 99) < ring_noise_pct) begin
      ring_next_data = noise_frame(ring_next_valid);
    end
  end

  always @(negedge ring_clk) begin
    ring_in_valid   = ring_next_valid;
    ring_in_data    = ring_next_data;
    ring_in_command = ring_next_command;
  end

  // ========================================================================
  // Test steps
  // ========================================================================

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(int unsigned count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic post(bit [9:0] qp, int unsigned count = 1);
    repeat (count) begin
      wr_queue.push_back(make_work(qp));
    end
  endtask

  task automatic wait_input_idle();
    int unsigned waited;
    waited = 0;
    while (!input_idle() && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_issued(bit [9:0] qp, bit [15:0] seq, output rob_request request);
    int unsigned waited;
    waited  = 0;
    request = find_live(qp, seq);
    while (!is_issued(request) && waited < 5000) begin
      @(negedge clk);
      waited++;
      request = find_live(qp, seq);
    end
    if (!is_issued(request)) begin
      report_error($sformatf("QP %0d seq %0d got no translation request", qp, seq));
    end
  endtask

  task automatic wait_released(rob_request request, int unsigned limit = 5000);
    int unsigned waited;
    waited = 0;
    while (!is_gone(request) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!is_gone(request)) begin
      report_error($sformatf("%s not released within %0d cycles", request.name(), limit));
    end
  endtask

  // Lets one held request answer in the next cycle
  function automatic void respond_now(rob_request request, bit fault = 1'b0);
    if (request == null) begin
      return;
    end
    request.hold       = 1'b0;
    request.due        = cycle;
    request.plan_fault = fault;
  endfunction

  function automatic void set_readies(int unsigned request_pct, int unsigned dma_pct, int unsigned err_pct);
    xlt_req_ready_pct = request_pct;
    dma_ready_pct     = dma_pct;
    err_ready_pct     = err_pct;
  endfunction

  function automatic void release_holds();
    for (int q = 0; q < QPS; q++) begin
      hold_qp[q] = 1'b0;
    end
    foreach (pending[i]) begin
      pending[i].hold = 1'b0;
      if (pending[i].due > cycle + lat_max) begin
        pending[i].due = cycle + lat_max;
      end
    end
  endfunction

  task automatic drain(int unsigned limit = 40000);
    int unsigned waited;
    gen_on   = 1'b0;
    miss_pct = 0;
    dup_pct  = 0;
    release_holds();
    set_readies(100, 100, 100);
    wr_valid_pct = 100;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(negedge clk);
      waited++;
      if (waited % 1000 == 0) begin
        release_holds();
      end
    end
    if (!drained()) begin
      report_error($sformatf("not drained after %0d cycles: %0d requests outstanding, %0d awaiting translation request, %0d awaiting response",
                             limit, model.live_total, model.issue_queue.size(), pending.size()));
      model.dump_live(12);
    end
  endtask

  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data, output rob_ring_command command);
    int unsigned waited;
    command = new(write, address, data);
    ring_queue.push_back(command);
    waited = 0;
    while (!command.done && waited < 20000) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!command.done) begin
      report_error($sformatf("ring command %h got no answer", command.frame()));
    end
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] value);
    rob_ring_command command;
    ring_access(1'b0, address, '0, command);
    value = command.result;
  endtask

  // Software waits for the core and for no clear pending before a clear
  task automatic wait_ring_idle(int unsigned limit = 400);
    bit [31:0]   value;
    int unsigned tries;
    tries = 0;
    ring_read(ADDR_STATUS, value);
    while ((value[0] != 1'b1 || value[1] != 1'b0) && tries < limit) begin
      ring_read(ADDR_STATUS, value);
      tries++;
    end
    if (value[0] != 1'b1 || value[1] != 1'b0) begin
      report_error($sformatf("STATUS still %h after %0d reads", value, tries));
    end
  endtask

  // Clear of one QP's error state, waited until the core has handled it
  task automatic ring_clear(bit [9:0] qp, bit applied);
    rob_ring_command command;
    command = new(1'b1, ADDR_FLOW_CLEAR, {22'd0, qp});
    command.count_ignored = !applied;
    model.clear_window[qp] = applied;
    ring_queue.push_back(command);
    while (!command.done) begin
      @(negedge ring_clk);
    end
    if (command.status != FRAME_DONE) begin
      report_error($sformatf("clear of QP %0d ended with status %0d", qp, command.status));
    end
    wait_ring_idle();
    if (applied) begin
      model.clear_result(qp, 1'b1, $realtime);
    end
    model.clear_window[qp] = 1'b0;
  endtask

  // Counters are read once their copies must be current
  task automatic check_counters();
    bit [31:0] value;
    wait_ring(80);
    wait_cycles(80);
    for (int index = 0; index < 3; index++) begin
      ring_read(ADDR_RSP_DROPPED + 8'(index), value);
      if (model.last_change[index] < $realtime - ring_model.counter_age - 2.0 * ring_period &&
          value != model.count[index]) begin
        report_error($sformatf("counter at address %0d read %0d, expected %0d", ADDR_RSP_DROPPED + 8'(index), value, model.count[index]));
      end
    end
    $display("counters: RSP_DROPPED %0d CLEAR_IGNORED %0d FAULTS %0d",
             model.count[CNT_RSP_DROPPED], model.count[CNT_CLEAR_IGNORED], model.count[CNT_FAULTS]);
  endtask

  task automatic wait_core_ready(int unsigned limit = 2000);
    int unsigned waited;
    waited = 0;
    while (!(wr_ready_up && rsp_ready_up) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!(wr_ready_up && rsp_ready_up)) begin
      report_error("core not ready after its reset");
    end
  endtask

  // Reset held low for a number of rising clock edges
  task automatic core_reset(int unsigned clocks, real phase = 0.25);
    @(negedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    repeat (clocks) @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int unsigned clocks, real phase = 0.25);
    @(negedge ring_clk);
    #(phase * ring_period);
    ring_rst_n = 1'b0;
    repeat (clocks) @(posedge ring_clk);
    #(phase * ring_period);
    ring_rst_n = 1'b1;
  endtask

  task automatic finish_test();
    bit [31:0] value;
    drain();
    check_counters();
    ring_read(ADDR_ID, value);
    wait_ring_idle();
    if (model.live_total != 0) begin
      report_error($sformatf("%0d requests never released", model.live_total));
    end
    $display("summary: %0d accepted, %0d DMA read requests, %0d error completions (%0d status 1, %0d status 2), %0d responses, %0d core resets, %0d ring frames (%0d addressed), %0d cycles",
             model.accepted, model.released_dma, model.released_err, model.released_fault, model.released_flush,
             model.responses, core_resets, ring_frames, ring_addressed, cycle);
    $display("resets: wr_ready up at most %0d cycles after rst_n rose; ring frames in the 1st/2nd/3rd ring cycle after a ring reset: returned %0d/%0d/%0d, lost %0d/%0d/%0d",
             init_cycles_max, after_reset_returned[0], after_reset_returned[1], after_reset_returned[2],
             after_reset_lost[0], after_reset_lost[1], after_reset_lost[2]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  function automatic void start_traffic(int mode, int unsigned count);
    gen_mode = mode;
    gen_left = count;
    gen_on   = 1'b1;
  endfunction

  // ========================================================================
  // Run: workload
  // ========================================================================

  task automatic test_workload();
    longint    accept_start;
    longint    release_start;
    longint    cycle_start;
    real       accept_rate;
    real       release_rate;
    bit [31:0] value;
    int unsigned qps_seen;

    lat_min = 2;
    lat_max = 8;
    shuffle_sweep();
    start_traffic(GEN_SWEEP, 32'hFFFF_FFFF);
    ring_read(ADDR_ID, value);
    wait_cycles(800);

    accept_start  = accept_count;
    release_start = dma_count;
    cycle_start   = cycle;
    wait_cycles(5000);
    accept_rate  = real'(accept_count - accept_start) / real'(cycle - cycle_start);
    release_rate = real'(dma_count - release_start) / real'(cycle - cycle_start);
    gen_on = 1'b0;

    qps_seen = 0;
    for (int q = 0; q < QPS; q++) begin
      if (model.next_seq[q] != 0) begin
        qps_seen++;
      end
    end
    $display("workload: window of %0d cycles, %0d QPs used", cycle - cycle_start, qps_seen);
    $display("FIGURE accept_per_cycle %0.4f", accept_rate);
    $display("FIGURE release_per_cycle %0.4f", release_rate);
    if (accept_rate < 1.0) begin
      report_error($sformatf("accept_per_cycle %0.4f below 1.0", accept_rate));
    end
    if (release_rate < 0.99) begin
      report_error($sformatf("release_per_cycle %0.4f below 0.99", release_rate));
    end
    if (qps_seen != QPS) begin
      report_error($sformatf("workload used %0d QPs", qps_seen));
    end
    drain();
    measure_latency();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ========================================================================
  // Head latency and chain gap, each QP alone in the block
  // ========================================================================

  task automatic measure_latency();
    rob_request  request;
    rob_request  chain [$];
    longint      latency;
    longint      worst_latency;
    longint      worst_gap;
    longint      gap;
    bit [9:0]    qp;
    int unsigned length;

    // Head latency, one request alone in the block
    worst_latency = 0;
    for (int trial = 0; trial < 8; trial++) begin
      qp = 10'(trial * 129 + 3);
      hold_qp[qp] = 1'b1;
      post(qp);
      wait_issued(qp, model.next_seq[qp], request);
      wait_cycles(30);
      hold_qp[qp] = 1'b0;
      respond_now(request);
      wait_released(request);
      latency = dma_rise_cycle - request.response_cycle;
      $display("head latency: QP %0d slice %0d, %0d cycles", qp, qp[1:0], latency);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      wait_cycles(20);
    end

    // Chain of one QP alone, every later entry translated before the head
    worst_gap = 0;
    for (int trial = 0; trial < 4; trial++) begin
      qp     = 10'(trial * 257 + 40);
      length = 24;
      hold_and_post(qp, length, chain);
      if (chain.size() != length || chain[0] == null || chain[length - 1] == null) begin
        report_error($sformatf("chain of QP %0d not set up", qp));
        return;
      end
      for (int i = 1; i < length; i++) begin
        respond_now(chain[i]);
        wait_cycles(rng_range(0, 2));
      end
      hold_qp[qp] = 1'b0;
      wait_cycles(60);
      trace_qp.delete();
      trace_seq.delete();
      trace_cycle.delete();
      trace_rise.delete();
      trace_on = 1'b1;
      respond_now(chain[0]);
      wait_released(chain[length - 1]);
      trace_on = 1'b0;
      latency = trace_rise[0] - chain[0].response_cycle;
      $display("head latency: QP %0d behind a translated chain, %0d cycles", qp, latency);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      for (int i = 1; i < trace_cycle.size(); i++) begin
        gap = trace_cycle[i] - trace_cycle[i - 1];
        if (gap > worst_gap) begin
          worst_gap = gap;
        end
      end
      if (trace_cycle.size() != length) begin
        report_error($sformatf("chain of QP %0d: %0d releases traced, expected %0d", qp, trace_cycle.size(), length));
      end
      $display("chain: QP %0d, %0d releases from cycle %0d to %0d", qp, trace_cycle.size(), trace_cycle[0], trace_cycle[trace_cycle.size() - 1]);
      wait_cycles(20);
    end
    $display("FIGURE head_latency_cycles %0d", worst_latency);
    $display("FIGURE chain_gap_cycles %0d", worst_gap);
    if (worst_latency > 10) begin
      report_error($sformatf("head_latency_cycles %0d above 10", worst_latency));
    end
    if (worst_gap > 2) begin
      report_error($sformatf("chain_gap_cycles %0d above 2", worst_gap));
    end
    drain();
  endtask

  // ========================================================================
  // Run: latency again, then every request into one slice
  // ========================================================================

  task automatic test_latency();
    longint accept_start;
    longint release_start;
    longint cycle_start;
    real    accept_rate;
    real    release_rate;

    measure_latency();

    gen_list.delete();
    for (int q = 2; q < QPS; q += 4) begin
      gen_list.push_back(10'(q));
    end
    start_traffic(GEN_LIST, 32'hFFFF_FFFF);
    wait_cycles(800);
    accept_start  = accept_count;
    release_start = dma_count;
    cycle_start   = cycle;
    wait_cycles(4000);
    accept_rate  = real'(accept_count - accept_start) / real'(cycle - cycle_start);
    release_rate = real'(dma_count - release_start) / real'(cycle - cycle_start);
    gen_on = 1'b0;
    $display("FIGURE one_slice_accept_per_cycle %0.4f", accept_rate);
    $display("FIGURE one_slice_release_per_cycle %0.4f", release_rate);
    if (accept_rate < 1.0) begin
      report_error($sformatf("one slice: %0.4f accepted per cycle, below 1.0", accept_rate));
    end
    if (release_rate < 0.99) begin
      report_error($sformatf("one slice: %0.4f released per cycle, below 0.99", release_rate));
    end
  endtask

  // ========================================================================
  // Run: faults, error state, clears and counters
  // ========================================================================

  task automatic hold_and_post(bit [9:0] qp, int unsigned count, ref rob_request chain [$]);
    rob_request request;
    bit [15:0]  first;
    hold_qp[qp] = 1'b1;
    first = model.next_seq[qp];
    post(qp, count);
    chain.delete();
    for (int i = 0; i < count; i++) begin
      wait_issued(qp, first + 16'(i), request);
      chain.push_back(request);
    end
  endtask

  task automatic answer(ref rob_request chain [$], input int index, input bit fault = 1'b0);
    respond_now(chain[index], fault);
    while (!chain[index].responded && !chain[index].dropped) begin
      @(negedge clk);
    end
  endtask

  task automatic test_faults();
    rob_request      chain [$];
    rob_request      request;
    rob_ring_command command;
    rob_ring_command second;
    bit [31:0]       value;
    bit [127:0]      stale;
    longint          errors_before;
    longint          slice_before [SLICES];
    bit [9:0]        qp;
    bit [9:0]        faulty [$];

    // Fault on the head, every later request flushed (DR-1)
    hold_and_post(10'd9, 6, chain);
    answer(chain, 0, 1'b1);
    for (int i = 5; i >= 1; i--) begin
      answer(chain, i);
    end
    hold_qp[9] = 1'b0;
    drain();
    post(10'd9, 3);
    drain();
    ring_clear(10'd9, 1'b1);
    post(10'd9, 3);
    drain();

    // Faulted heads in many flows of one slice, more requests than entries
    for (int f = 0; f < 40; f++) begin
      qp = 10'(f * 4 + 2 + 256);
      fault_plan[plan_key(qp, model.next_seq[qp])] = 1'b1;
      post(qp, 8);
    end
    drain();

    // Fault on a later entry with earlier entries outstanding
    hold_and_post(10'd14, 6, chain);
    answer(chain, 3, 1'b1);
    answer(chain, 5);
    answer(chain, 4);
    answer(chain, 1);
    answer(chain, 0);
    answer(chain, 2);
    hold_qp[14] = 1'b0;
    drain();

    // Later entries answered before the fault
    hold_and_post(10'd23, 5, chain);
    answer(chain, 4);
    answer(chain, 2);
    answer(chain, 3);
    answer(chain, 0);
    wait_cycles(40);
    answer(chain, 1, 1'b1);
    hold_qp[23] = 1'b0;
    drain();

    // Fault on the second entry with dma_ready held low (DR-3)
    set_readies(100, 0, 100);
    errors_before = err_count;
    hold_and_post(10'd32, 2, chain);
    answer(chain, 1, 1'b1);
    answer(chain, 0);
    hold_qp[32] = 1'b0;
    post(10'd36, 4);
    post(10'd37, 4);
    wait_cycles(300);
    if (err_count != errors_before) begin
      report_error("an error completion left while the earlier DMA read request of its QP waited");
    end
    set_readies(100, 100, 100);
    drain();

    // err_ready held low: DMA read requests keep flowing in every slice (DR-4)
    set_readies(100, 100, 0);
    faulty = {10'd1, 10'd5, 10'd2, 10'd13};
    foreach (faulty[i]) begin
      qp_blocked[faulty[i]] = 1'b1;
      fault_plan[plan_key(faulty[i], model.next_seq[faulty[i]])] = 1'b1;
      post(faulty[i], 10);
    end
    for (int q = 0; q < QPS; q++) begin
      if (model.in_error[q]) begin
        qp_blocked[q] = 1'b1;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_before[s] = dma_slice_count[s];
    end
    shuffle_sweep();
    start_traffic(GEN_SWEEP, 3000);
    wait_input_idle();
    wait_cycles(600);
    if (model.healthy_waiting() != 0) begin
      report_error($sformatf("%0d translated requests of healthy QPs still held while err_ready is low", model.healthy_waiting()));
      model.dump_live(8);
    end
    for (int s = 0; s < SLICES; s++) begin
      $display("err_ready low: slice %0d released %0d DMA read requests", s, dma_slice_count[s] - slice_before[s]);
      if (dma_slice_count[s] - slice_before[s] < 500) begin
        report_error($sformatf("slice %0d released only %0d DMA read requests while err_ready was low", s, dma_slice_count[s] - slice_before[s]));
      end
    end
    set_readies(100, 100, 100);
    drain();
    foreach (faulty[i]) begin
      qp_blocked[faulty[i]] = 1'b0;
    end

    // Clears: ignored while the QP holds requests, applied once it is empty
    hold_and_post(10'd40, 2, chain);
    ring_clear(10'd40, 1'b0);
    hold_qp[40] = 1'b0;
    drain();
    fault_plan[plan_key(10'd40, model.next_seq[40])] = 1'b1;
    post(10'd40, 1);
    drain();
    hold_and_post(10'd40, 1, chain);
    ring_clear(10'd40, 1'b0);
    hold_qp[40] = 1'b0;
    drain();
    ring_clear(10'd40, 1'b1);
    post(10'd40, 2);
    drain();

    // Back-to-back clears: the second may find the first pending
    command = new(1'b1, ADDR_FLOW_CLEAR, 32'd100);
    second  = new(1'b1, ADDR_FLOW_CLEAR, 32'd101);
    ring_queue.push_back(command);
    ring_queue.push_back(second);
    while (!second.done) begin
      @(negedge ring_clk);
    end
    $display("back-to-back clears: first status %0d, second first returned %0d after %0d repeats", command.status, second.first_status, second.retries);
    wait_ring_idle();

    // Surely dropped responses: a duplicate, and one to a free entry
    hold_and_post(10'd44, 3, chain);
    answer(chain, 1);
    answer(chain, 2);
    stale = {rng64(), rng64()};
    stale[73:64] = chain[1].tag;
    stale[74]    = 1'b1;
    inject_queue.push_back(stale);
    wait_cycles(20);
    while (model.live_slice[3] != 0 || model.issue_slice[3] != 0) begin
      @(negedge clk);
    end
    stale = {rng64(), rng64()};
    stale[73:64] = {2'd3, 8'(rng_range(0, 255))};
    if (model.surely_dropped(stale[73:64])) begin
      inject_queue.push_back(stale);
    end
    wait_cycles(20);
    answer(chain, 0);
    hold_qp[44] = 1'b0;
    drain();

    // Register map
    ring_access(1'b0, ADDR_FLOW_CLEAR, 32'hFFFF_FFFF, command);
    ring_access(1'b1, ADDR_ID, 32'h1234_5678, command);
    ring_access(1'b1, ADDR_STATUS, 32'h3, command);
    ring_access(1'b1, ADDR_FAULTS, 32'h0, command);
    ring_access(1'b0, 8'h06, 32'h0, command);
    ring_access(1'b0, 8'hFF, 32'h0, command);
    ring_access(1'b1, 8'h80, 32'h0, command);
    ring_read(ADDR_ID, value);
    if (value != ID_VALUE) begin
      report_error($sformatf("ID %h", value));
    end

    // Random faults with everything else flowing
    fault_pct = 10;
    shuffle_sweep();
    start_traffic(GEN_SWEEP, 3000);
    wait_input_idle();
    fault_pct = 0;
  endtask

  // ========================================================================
  // Run: back-pressure on every output
  // ========================================================================

  task automatic test_backpressure();
    longint accepted_before;
    longint issued_before;

    gen_hot = '{10'd3, 10'd4, 10'd5, 10'd6, 10'd100, 10'd101, 10'd102, 10'd103,
                10'd500, 10'd501, 10'd502, 10'd503, 10'd900, 10'd901, 10'd902, 10'd903};
    fault_pct = 4;
    lat_min   = 1;
    lat_max   = 30;
    start_traffic(GEN_MIX, 32'hFFFF_FFFF);

    // Random ready in every cycle (DR-11)
    set_readies(50, 50, 50);
    wr_valid_pct = 80;
    wait_cycles(4000);

    // Translation requests stalled for longer than 1,000 cycles (DR-5)
    set_readies(0, 70, 70);
    wr_valid_pct    = 100;
    wait_cycles(2);
    accepted_before = accept_count;
    issued_before   = req_count;
    wait_cycles(1500);
    $display("xlt_req_ready low: %0d accepted, %0d translation requests during the stall", accept_count - accepted_before, req_count - issued_before);
    if (req_count != issued_before) begin
      report_error("translation request transferred with xlt_req_ready low");
    end
    set_readies(100, 70, 70);
    wait_cycles(1500);

    // Long stalls of each release output
    set_readies(60, 0, 100);
    wait_cycles(1500);
    set_readies(60, 100, 0);
    wait_cycles(1500);
    set_readies(30, 30, 30);
    gen_burst_pct = 30;
    wait_cycles(3000);
    gen_burst_pct = 0;
    gen_on        = 1'b0;
    fault_pct     = 0;
  endtask

  // ========================================================================
  // Run: core resets (DR-6, DR-7)
  // ========================================================================

  task automatic test_core_reset();
    rob_request      stale_request;
    rob_request      request;
    rob_ring_command command;
    bit [127:0]      stale;
    bit [127:0]      first_work;
    bit [31:0]       value;
    bit [9:0]        qp;
    bit [9:0]        last_rows [$];
    int unsigned     lengths [4];

    fault_pct = 3;
    miss_pct  = 2;
    miss_min  = 50;
    miss_max  = 400;
    set_readies(80, 80, 80);
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < SLICES; lane++) begin
        last_rows.push_back({1'(half), 7'd127, 2'(lane)});
      end
    end
    foreach (last_rows[i]) begin
      post(last_rows[i], 2);
    end
    start_traffic(GEN_SWEEP, 32'hFFFF_FFFF);
    wait_cycles(1500);

    // Reset of minimum length in mid-traffic, stale response after it (DR-6)
    stale_request = null;
    while (stale_request == null) begin
      @(negedge clk);
      foreach (pending[i]) begin
        if (pending[i].due > cycle + 40) begin
          stale_request = pending[i];
        end
      end
    end
    qp = {stale_request.qp[9:2], stale_request.qp[1:0] + 2'd1};
    gen_on = 1'b0;
    fork
      core_reset(16, 0.37);
    join_none
    while (!reset_wiped || !core_reset_seen) begin
      @(negedge clk);
    end
    wr_queue.delete();
    wr_cur     = 1'b0;
    first_work = make_work(qp);
    wr_queue.push_back(first_work);

    // QPs of the last row of the sequence sweep, right after wr_ready rises
    foreach (last_rows[i]) begin
      post(last_rows[i]);
    end
    post(qp, 20);
    stale = {rng64(), rng64()};
    stale[73:64] = stale_request.tag;
    stale[74]    = 1'b0;
    inject_queue.push_back(stale);
    wait_core_ready();
    wait_cycles(2);
    if (model.count[CNT_RSP_DROPPED] != 1) begin
      report_error($sformatf("stale response after the reset: model counted %0d drops", model.count[CNT_RSP_DROPPED]));
    end
    request = find_live(qp, 16'd0);
    if (request == null) begin
      report_error("work request held through the reset was not accepted");
    end else if (request.va != first_work[63:0]) begin
      report_error("work request held through the reset was not the first accepted");
    end
    wait_cycles(100);
    foreach (last_rows[i]) begin
      if (model.next_seq[last_rows[i]] == 16'd0) begin
        report_error($sformatf("QP %0d: no request accepted after the core reset", last_rows[i]));
      end
    end
    check_counters();

    // Clear during a long core reset: not taken, the repeat takes effect (DR-7)
    start_traffic(GEN_SWEEP, 32'hFFFF_FFFF);
    wait_cycles(500);
    fork
      core_reset(100, 0.61);
    join_none
    wait_cycles(60);
    ring_read(ADDR_STATUS, value);
    if (value[0] != 1'b0) begin
      report_error($sformatf("STATUS %h read during the core reset", value));
    end
    ring_retry_gap = 32'h7FFF_FFFF;
    command = new(1'b1, ADDR_FLOW_CLEAR, 32'd77);
    ring_queue.push_back(command);
    while (!command.first_seen) begin
      @(negedge ring_clk);
    end
    if (command.first_status != FRAME_RETRY) begin
      report_error($sformatf("clear during the core reset returned status %0d, expected 2", command.first_status));
    end
    wait_core_ready();
    qp_blocked[77] = 1'b1;
    fault_plan[plan_key(10'd77, 16'd0)] = 1'b1;
    post(10'd77, 1);
    wait_issued(10'd77, 16'd0, request);
    wait_released(request);
    if (!model.in_error[77]) begin
      report_error("QP 77 not in error after its fault");
    end
    ring_retry_gap = 1;
    ring_gap       = 0;
    while (!command.done) begin
      @(negedge ring_clk);
    end
    if (command.status != FRAME_DONE) begin
      report_error($sformatf("repeated clear ended with status %0d", command.status));
    end
    wait_ring_idle();
    model.clear_result(10'd77, 1'b1, $realtime);
    post(10'd77, 3);
    wait_issued(10'd77, 16'd3, request);
    wait_released(request);
    qp_blocked[77] = 1'b0;
    $display("clear during reset: first status %0d, taken after %0d repeats", command.first_status, command.retries);

    // Resets of several lengths and phases in mid-traffic
    lengths = '{16, 17, 23, 40};
    foreach (lengths[i]) begin
      wait_cycles(rng_range(300, 900));
      core_reset(lengths[i], real'(rng_range(5, 95)) / 100.0);
      wait_core_ready();
    end
    wait_cycles(500);
    gen_on = 1'b0;
  endtask

  // ========================================================================
  // Run: ring reset, both resets, resets across a clear in flight
  // ========================================================================

  task automatic fault_drained(bit [9:0] qp);
    rob_request request;
    bit [15:0]  seq;
    seq = model.next_seq[qp];
    fault_plan[plan_key(qp, seq)] = 1'b1;
    post(qp, 1);
    wait_issued(qp, seq, request);
    wait_released(request);
  endtask

  task automatic post_released(bit [9:0] qp);
    rob_request request;
    bit [15:0]  seq;
    seq = model.next_seq[qp];
    post(qp, 1);
    wait_issued(qp, seq, request);
    wait_released(request);
  endtask

  task automatic test_ring_reset();
    int unsigned     taken_first;
    rob_ring_command command;
    rob_request      chain [$];
    bit [31:0]       value;
    bit [9:0]        qp;

    fault_pct = 2;
    set_readies(90, 90, 90);
    gen_hot = '{10'd7, 10'd8, 10'd9, 10'd10, 10'd200, 10'd201, 10'd202, 10'd203,
                10'd600, 10'd601, 10'd602, 10'd603, 10'd1000, 10'd1001, 10'd1002, 10'd1003};
    start_traffic(GEN_MIX, 32'hFFFF_FFFF);
    wait_cycles(500);

    // Ring reset alone, minimum and longer, with a frame in every slot
    ring_noise_pct = 100;
    ring_reset(8, 0.3);
    wait_ring(20);
    ring_reset(8, 0.8);
    ring_read(ADDR_ID, value);
    ring_reset(13, 0.5);
    wait_ring_idle();
    ring_noise_pct = 30;

    // Ring reset across a clear in flight, at every ring cycle of it
    taken_first = 0;
    qp = 10'd321;
    qp_blocked[qp]  = 1'b1;
    qp_blocked[322] = 1'b1;
    for (int offset = 0; offset < 12; offset++) begin
      fault_drained(qp);
      command = new(1'b1, ADDR_FLOW_CLEAR, {22'd0, qp});
      ring_queue.push_back(command);
      while (command.attempts == 0) begin
        @(negedge ring_clk);
      end
      repeat (offset) @(negedge ring_clk);
      ring_reset(8, 0.4);
      while (!command.done) begin
        @(negedge ring_clk);
      end
      wait_ring_idle();
      ring_clear(qp, 1'b1);
      post_released(qp);
    end

    // Core reset across a clear in flight, at every core cycle of it
    for (int offset = 0; offset < 48; offset++) begin
      fault_drained(qp);
      command = new(1'b1, ADDR_FLOW_CLEAR, {22'd0, qp});
      ring_queue.push_back(command);
      while (command.attempts == 0) begin
        @(negedge ring_clk);
      end
      wait_cycles(offset);
      core_reset(16, 0.5);
      while (!command.done) begin
        @(negedge ring_clk);
      end
      if (command.retries == 0) begin
        taken_first++;
      end
      wait_core_ready();
      wait_ring_idle();

      // The crossing works again: an ignored clear is counted
      hold_and_post(10'd322, 1, chain);
      ring_clear(10'd322, 1'b0);
      hold_qp[322] = 1'b0;
      respond_now(chain[0]);
      wait_released(chain[0]);
      if (offset % 8 == 7) begin
        check_counters();
      end
    end
    $display("core reset across a clear: %0d of 48 clears taken at once, the rest repeated", taken_first);

    // Clear sent just after the core reset starts, while the ring may still
    // see the core ready
    taken_first = 0;
    for (int offset = 0; offset < 12; offset++) begin
      fault_drained(qp);
      command = new(1'b1, ADDR_FLOW_CLEAR, {22'd0, qp});
      fork
        core_reset(16, 0.5);
      join_none
      wait_cycles(offset + 1);
      ring_queue.push_back(command);
      while (!command.done) begin
        @(negedge ring_clk);
      end
      if (command.retries == 0) begin
        taken_first++;
      end
      wait_core_ready();
      wait_ring_idle();
      hold_and_post(10'd322, 1, chain);
      ring_clear(10'd322, 1'b0);
      hold_qp[322] = 1'b0;
      respond_now(chain[0]);
      wait_released(chain[0]);
    end
    check_counters();
    $display("clear just after the core reset starts: %0d of 12 taken at once, the rest repeated", taken_first);
    qp_blocked[322] = 1'b0;

    // Both resets together: both at minimum length (core released first),
    // released about together, and the ring released first
    for (int order = 0; order < 3; order++) begin
      wait_cycles(rng_range(200, 600));
      ring_noise_pct = 100;
      fork
        core_reset(order == 0 ? 16 : (order == 1 ? 34 : 60), 0.3);
        ring_reset(8, 0.6);
      join
      ring_noise_pct = 30;
      wait_core_ready();
      wait_ring_idle();
      fault_drained(qp);
      ring_clear(qp, 1'b1);
    end
    qp_blocked[qp] = 1'b0;
    wait_cycles(300);
    gen_on = 1'b0;
  endtask

  // ========================================================================
  // Run: head held past a quarter of the age range (DR-8)
  // ========================================================================

  // Younger heads of the other slices queue behind dma_ready low, then the
  // old head is answered and must be granted first
  task automatic age_contend(rob_request held);
    int position;
    set_readies(100, 0, 100);
    for (int i = 0; i < 24; i++) begin
      post(10'(64 + i * 4 + 1 + (i % 3)), 2);
    end
    wait_input_idle();
    wait_cycles(200);
    trace_qp.delete();
    trace_seq.delete();
    trace_cycle.delete();
    trace_on = 1'b1;
    respond_now(held);
    wait_cycles(60);
    set_readies(100, 100, 100);
    wait_released(held);
    while (model.live_total > 1 || !input_idle()) begin
      @(negedge clk);
    end
    trace_on = 1'b0;
    position = -1;
    foreach (trace_qp[i]) begin
      if (trace_qp[i] == held.qp && trace_seq[i] == held.seq && position < 0) begin
        position = i;
      end
    end
    $display("age: QP %0d seq %0d left as release %0d of %0d after dma_ready rose", held.qp, held.seq, position, trace_qp.size());
    if (position < 0 || position > 3) begin
      report_error($sformatf("old head of QP %0d granted as release %0d, after younger heads", held.qp, position));
    end
  endtask

  // Heads of two slices settled at the arbiter behind dma_ready low, the
  // older one answered last; the older must be granted first
  task automatic age_pair(int old_slice, int young_slice);
    rob_request chain [$];
    rob_request plugs [$];
    rob_request older;
    rob_request younger;
    bit [9:0]   qp;
    bit [9:0]   old_qp;
    bit [9:0]   young_qp;
    int         old_position;
    int         young_position;

    set_readies(100, 0, 100);
    for (int s = 0; s < SLICES; s++) begin
      if (s != old_slice && s != young_slice) begin
        qp = {8'(100 + s), 2'(s)};
        hold_and_post(qp, 3, chain);
        foreach (chain[i]) begin
          plugs.push_back(chain[i]);
        end
      end
    end
    old_qp   = {8'(120 + rng_range(0, 7)), 2'(old_slice)};
    young_qp = {8'(130 + rng_range(0, 7)), 2'(young_slice)};
    hold_and_post(old_qp, 1, chain);
    older = chain[0];
    hold_and_post(young_qp, 1, chain);
    younger = chain[0];
    foreach (plugs[i]) begin
      respond_now(plugs[i]);
      hold_qp[plugs[i].qp] = 1'b0;
    end
    wait_cycles(30);
    respond_now(younger);
    hold_qp[young_qp] = 1'b0;
    wait_cycles(30);
    respond_now(older);
    hold_qp[old_qp] = 1'b0;
    wait_cycles(40);

    trace_qp.delete();
    trace_seq.delete();
    trace_cycle.delete();
    trace_on = 1'b1;
    set_readies(100, 100, 100);
    wait_released(older);
    wait_released(younger);
    trace_on = 1'b0;
    old_position   = -1;
    young_position = -1;
    foreach (trace_qp[i]) begin
      if (trace_qp[i] == older.qp && trace_seq[i] == older.seq) begin
        old_position = i;
      end
      if (trace_qp[i] == younger.qp && trace_seq[i] == younger.seq) begin
        young_position = i;
      end
    end
    if (old_position < 0 || young_position < 0 || young_position < old_position) begin
      report_error($sformatf("age: %s (slice %0d) left as release %0d, after %s (slice %0d, accepted later) as release %0d, acceptance count %0d",
                             older.name(), old_slice, old_position, younger.name(), young_slice, young_position, model.accepted));
    end
  endtask

  function automatic int unsigned live_unheld();
    int unsigned total;
    total = 0;
    for (int q = 0; q < QPS; q++) begin
      if (!hold_qp[q]) begin
        total += model.live[q].size();
      end
    end
    return total;
  endfunction

  // List traffic in chunks, with a pair of heads compared after each
  task automatic age_traffic(int unsigned count);
    int unsigned chunk;
    int          pairs [8][2];
    pairs = '{'{3, 0}, '{2, 1}, '{3, 1}, '{1, 0}, '{0, 1}, '{3, 2}, '{2, 0}, '{0, 3}};
    while (count != 0) begin
      chunk = rng_range(1800, 2300);
      if (chunk > count) begin
        chunk = count;
      end
      start_traffic(GEN_LIST, chunk);
      wait_input_idle();
      while (live_unheld() != 0) begin
        @(negedge clk);
      end
      count = count - chunk;
      age_pair(pairs[age_pairs % 8][0], pairs[age_pairs % 8][1]);
      age_pairs++;
    end
  endtask

  task automatic test_age();
    rob_request chain [$];
    rob_request held [2];

    lat_min = 2;
    lat_max = 6;
    hold_and_post(10'd0, 1, chain);
    held[0] = chain[0];
    hold_and_post(10'd8, 1, chain);
    held[1] = chain[0];
    qp_blocked[0] = 1'b1;
    qp_blocked[8] = 1'b1;

    // Two QPs carry the traffic, so that their sequence numbers wrap later
    gen_list.delete();
    gen_list.push_back(10'd5);
    gen_list.push_back(10'd6);

    // Past a quarter of the age range, then past half of it
    age_traffic(age_count / 2);
    while (model.live_total > 2) begin
      @(negedge clk);
    end
    $display("age: %0d requests accepted while QP 8 waited", model.accepted - 2);
    age_contend(held[1]);
    age_traffic(age_count - age_count / 2);
    while (model.live_total > 1) begin
      @(negedge clk);
    end
    $display("age: %0d requests accepted while QP 0 waited", model.accepted - 1);
    age_contend(held[0]);
    hold_qp[0]    = 1'b0;
    hold_qp[8]    = 1'b0;
    qp_blocked[0] = 1'b0;
    qp_blocked[8] = 1'b0;

    // Sequence numbers wrap from 65,535 to 0
    if (!wrap_run) begin
      return;
    end
    age_traffic(2 * 65536 + 2000 - model.accepted_qp[5] - model.accepted_qp[6]);
    drain();
    $display("sequence: %0d requests of QP 5 and %0d of QP 6 accepted", model.accepted_qp[5], model.accepted_qp[6]);
    if (model.accepted_qp[5] <= 65536 || model.accepted_qp[6] <= 65536) begin
      report_error("sequence numbers of QPs 5 and 6 did not wrap");
    end
  endtask

  // ========================================================================
  // Run: append meeting the pick of a flow's tail (DR-2)
  // ========================================================================

  task automatic race_trial(bit [9:0] qp, int offset, int variant);
    rob_request chain [$];
    rob_request request;
    int unsigned count;

    // Variant 3 starts with two entries, the second answered first
    count = (variant == 3) ? 2 : 1;
    hold_and_post(qp, count, chain);
    if (variant == 3) begin
      answer(chain, 0);
      wait_cycles(10);
    end
    hold_qp[qp] = 1'b0;
    if (variant == 4) begin
      hold_qp[qp] = 1'b1;
    end
    if (offset < 0) begin
      post(qp, variant == 2 ? 2 : 1);
      wait_cycles(-offset);
      respond_now(chain[count - 1], variant == 1);
    end else begin
      respond_now(chain[count - 1], variant == 1);
      wait_cycles(offset);
      post(qp, variant == 2 ? 2 : 1);
    end
    if (variant == 4) begin
      wait_cycles(30);
      hold_qp[qp] = 1'b0;
      release_holds();
    end
    count = 0;
    while (!drained() && count < 2000) begin
      @(negedge clk);
      count++;
    end
    if (!drained()) begin
      report_error($sformatf("append race: QP %0d offset %0d variant %0d did not drain", qp, offset, variant));
      model.dump_live(6);
      drain(2000);
    end
  endtask

  task automatic test_race();
    bit [9:0] qp;
    lat_min = 1;
    lat_max = 1;
    for (int variant = 0; variant < 5; variant++) begin
      for (int offset = -16; offset <= 20; offset++) begin
        if (variant == 1) begin
          qp = 10'(512 + (offset + 16) * 4 + (offset & 3));
        end else begin
          qp = 10'(variant * 40 + (offset & 3) * 5);
        end
        race_trial(qp, offset, variant);
      end
    end
  endtask

  // ========================================================================
  // Run: every entry of each slice in use, pick order and error class
  // ========================================================================

  function automatic void shuffle_qps(ref bit [9:0] list [$]);
    bit [9:0]    swap;
    int unsigned other;
    for (int i = list.size() - 1; i > 0; i--) begin
      other       = rng_range(0, i);
      swap        = list[i];
      list[i]     = list[other];
      list[other] = swap;
    end
  endfunction

  // One request for each flow of the slice, answers held. The request after
  // them for the same slice, and the one behind it for another slice, must
  // wait until an entry is released.
  task automatic fill_slice(int slice, ref rob_request by_entry [ENTRIES], output rob_request extra, output rob_request behind, output bit complete);
    bit [9:0]    flows [$];
    bit [15:0]   first [$];
    bit [9:0]    other;
    bit [15:0]   extra_seq;
    bit [15:0]   behind_seq;
    bit          used [ENTRIES];
    rob_request  request;

    for (int f = 0; f < FLOWS_PER_SLICE; f++) begin
      flows.push_back({8'(f), 2'(slice)});
    end
    shuffle_qps(flows);
    other = {8'(rng_range(0, 255)), 2'(slice ^ 1)};
    foreach (flows[i]) begin
      hold_qp[flows[i]] = 1'b1;
      first.push_back(model.next_seq[flows[i]]);
      post(flows[i]);
    end
    hold_qp[other] = 1'b1;
    extra_seq  = model.next_seq[flows[0]] + 16'd1;
    behind_seq = model.next_seq[other];
    post(flows[0]);
    post(other);
    for (int i = 0; i < 4; i++) begin
      post(other);
    end

    complete = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      by_entry[e] = null;
      used[e]     = 1'b0;
    end
    foreach (flows[i]) begin
      wait_issued(flows[i], first[i], request);
      if (request != null) begin
        if (used[request.tag[7:0]]) begin
          report_error($sformatf("slice %0d: entry %0d given twice while both requests are held", slice, request.tag[7:0]));
        end
        used[request.tag[7:0]]     = 1'b1;
        by_entry[request.tag[7:0]] = request;
      end
    end

    // Full slice: its next request gets no entry, nothing overtakes it,
    // and acceptance stops
    wait_cycles(100);
    extra  = find_live(flows[0], extra_seq);
    behind = find_live(other, behind_seq);
    if (is_issued(extra) || is_issued(behind) || input_idle()) begin
      report_error($sformatf("slice %0d full: next request issued %0d, request for slice %0d behind it issued %0d, all requests accepted %0d",
                             slice, is_issued(extra), slice ^ 1, is_issued(behind), input_idle()));
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (by_entry[e] == null) begin
        report_error($sformatf("slice %0d full: entry %0d not used", slice, e));
        return;
      end
    end
    complete = 1'b1;
  endtask

  task automatic unfill_slice(int slice);
    bit [9:0] qp;
    wait_input_idle();
    for (int f = 0; f < FLOWS_PER_SLICE; f++) begin
      qp = {8'(f), 2'(slice)};
      hold_qp[qp] = 1'b0;
    end
    drain();
  endtask

  // Releases of one slice against the rotating order: the lowest eligible
  // entry above the last released one, else the lowest. Releases picked
  // before the stall come first, in the order of their lone answers.
  function automatic void check_rotation(int slice, int unsigned order [$], int unsigned early [$]);
    bit          remaining [ENTRIES];
    int          start;
    int unsigned last;
    int          expected;
    int unsigned faults;

    for (int e = 0; e < ENTRIES; e++) begin
      remaining[e] = 1'b0;
    end
    foreach (order[i]) begin
      remaining[order[i]] = 1'b1;
    end
    start = 0;
    while (start < early.size() && start < order.size() && order[start] == early[start]) begin
      remaining[order[start]] = 1'b0;
      start++;
    end
    if (start == 0 && order.size() != 0) begin
      remaining[order[0]] = 1'b0;
      start = 1;
    end
    faults = 0;
    for (int i = start; i < order.size(); i++) begin
      last     = order[i - 1];
      expected = -1;
      for (int e = last + 1; e < ENTRIES && expected < 0; e++) begin
        if (remaining[e]) begin
          expected = e;
        end
      end
      for (int e = 0; e <= last && expected < 0; e++) begin
        if (remaining[e]) begin
          expected = e;
        end
      end
      if (order[i] != expected) begin
        if (faults < 4) begin
          report_error($sformatf("slice %0d: release %0d is entry %0d after entry %0d, expected entry %0d", slice, i, order[i], last, expected));
        end
        faults++;
      end
      remaining[order[i]] = 1'b0;
    end
    $display("pick order: slice %0d, %0d releases, %0d before the stall, %0d out of order", slice, order.size(), start, faults);
  endfunction

  task automatic rotation_trial(int slice, int unsigned top_entry);
    rob_request  by_entry [ENTRIES];
    rob_request  extra;
    rob_request  behind;
    bit          complete;
    int unsigned early [$];
    int unsigned rest [$];
    int unsigned order [$];
    int unsigned swap;
    int unsigned other;
    rob_request  request;

    set_readies(100, 0, 100);
    fill_slice(slice, by_entry, extra, behind, complete);
    if (!complete) begin
      return;
    end

    // Answered alone, highest first, until the release credits run out
    for (int e = top_entry; e > int'(top_entry) - 24; e--) begin
      early.push_back(e);
      respond_now(by_entry[e]);
      while (!by_entry[e].responded) begin
        @(negedge clk);
      end
      wait_cycles(8);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (e > top_entry || e <= int'(top_entry) - 24) begin
        rest.push_back(e);
      end
    end
    for (int i = rest.size() - 1; i > 0; i--) begin
      other       = rng_range(0, i);
      swap        = rest[i];
      rest[i]     = rest[other];
      rest[other] = swap;
    end
    foreach (rest[i]) begin
      respond_now(by_entry[rest[i]]);
      wait_cycles(rng_range(0, 1));
    end
    foreach (rest[i]) begin
      while (!by_entry[rest[i]].responded) begin
        @(negedge clk);
      end
    end
    wait_cycles(100);

    trace_qp.delete();
    trace_seq.delete();
    trace_cycle.delete();
    trace_on = 1'b1;
    set_readies(100, 100, 100);
    for (int e = 0; e < ENTRIES; e++) begin
      wait_released(by_entry[e]);
    end
    trace_on = 1'b0;
    foreach (trace_qp[i]) begin
      if (trace_qp[i][1:0] == 2'(slice)) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (by_entry[e].qp == trace_qp[i] && by_entry[e].seq == trace_seq[i]) begin
            order.push_back(e);
          end
        end
      end
    end
    check_rotation(slice, order, early);
    unfill_slice(slice);
  endtask

  // Error class carried with the pick: every entry answered alone, half of
  // them faulted, so that each pick goes through the lowest-entry search
  // (descending) or the search above the last pick (ascending)
  task automatic error_class_trial(int slice, bit descending);
    rob_request  by_entry [ENTRIES];
    rob_request  extra;
    rob_request  behind;
    bit          complete;
    int          e;

    set_readies(100, 100, descending ? 100 : 0);
    fill_slice(slice, by_entry, extra, behind, complete);
    if (!complete) begin
      return;
    end
    for (int step = 0; step < ENTRIES; step++) begin
      e = descending ? ENTRIES - 1 - step : step;
      respond_now(by_entry[e], rng_percent(50));
      while (!by_entry[e].responded) begin
        @(negedge clk);
      end
      wait_cycles(3);
    end

    // err_ready held low: DMA read requests of healthy QPs still leave
    if (!descending) begin
      wait_cycles(300);
      if (model.healthy_waiting() != 0) begin
        report_error($sformatf("slice %0d: %0d translated requests of healthy QPs held while err_ready is low", slice, model.healthy_waiting()));
      end
      set_readies(100, 100, 40);
    end
    unfill_slice(slice);
  endtask

  task automatic test_fill();
    lat_min = 1;
    lat_max = 4;
    for (int slice = 0; slice < SLICES; slice++) begin
      rotation_trial(slice, ENTRIES - 1);
      rotation_trial(slice, 130 + 17 * slice);
      error_class_trial(slice, 1'b1);
      error_class_trial(slice, 1'b0);
    end
  endtask

  // ========================================================================
  // Run: random mixed traffic
  // ========================================================================

  task automatic ring_background();
    bit [31:0]  value;
    bit [9:0]   qp;
    bit         found;
    int unsigned choice;
    while (background_on) begin
      wait_ring(ring_rng_range(20, 120));
      if (!background_on || core_reset_seen || !core_up || reset_hold) begin
        continue;
      end
      background_busy = 1'b1;
      choice = ring_rng_range(0, 9);
      if (choice < 5) begin
        ring_read(8'(ring_rng_range(0, 5)), value);
      end else if (choice < 8) begin
        // Clear of a QP in error that holds nothing
        found = 1'b0;
        for (int attempt = 0; attempt < 50 && !found; attempt++) begin
          qp = ring_rng_range(0, QPS - 1);
          found = model.in_error[qp] && model.live[qp].size() == 0 && !qp_blocked[qp];
        end
        if (found) begin
          qp_blocked[qp] = 1'b1;
          wait_cycles(2);
          if (model.live[qp].size() == 0 && !(wr_cur && wr_cur_data[105:96] == qp)) begin
            ring_clear(qp, 1'b1);
          end
          qp_blocked[qp] = 1'b0;
        end
      end else begin
        // Clear of a QP whose request waits for its response: ignored
        found = 1'b0;
        foreach (pending[i]) begin
          if (!found && !hold_qp[pending[i].qp] && pending[i].issued) begin
            qp    = pending[i].qp;
            found = 1'b1;
          end
        end
        if (found) begin
          hold_qp[qp] = 1'b1;
          found = 1'b0;
          foreach (pending[i]) begin
            if (pending[i].qp == qp) begin
              pending[i].hold = 1'b1;
              found           = 1'b1;
            end
          end
          if (found) begin
            $display("clear of QP %0d while it holds requests, cycle %0d", qp, cycle);
            ring_clear(qp, 1'b0);
          end
          hold_qp[qp] = 1'b0;
          foreach (pending[i]) begin
            if (pending[i].qp == qp) begin
              pending[i].hold = 1'b0;
            end
          end
        end
      end
      background_busy = 1'b0;
    end
  endtask

  task automatic test_random();
    for (int i = 0; i < 16; i++) begin
      gen_hot[i] = rng_range(0, QPS - 1);
    end
    dup_pct = 2;
    background_on = 1'b1;
    start_traffic(GEN_MIX, 32'hFFFF_FFFF);
    fork
      ring_background();
    join_none
    for (int phase = 0; phase < 8; phase++) begin
      wr_valid_pct  = rng_range(50, 100);
      fault_pct     = rng_range(0, 8);
      miss_pct      = rng_range(0, 4);
      miss_min      = 50;
      miss_max      = 1500;
      lat_min       = rng_range(1, 4);
      lat_max       = lat_min + rng_range(0, 40);
      gen_burst_pct = rng_range(0, 50);
      set_readies(rng_percent(15) ? 0 : rng_range(30, 100),
                  rng_percent(15) ? 0 : rng_range(30, 100),
                  rng_percent(15) ? 0 : rng_range(30, 100));
      // A clear taken before either reset may be lost, so none is in flight
      if (phase == 3 || phase == 5) begin
        reset_hold = 1'b1;
        while (background_busy) begin
          @(negedge clk);
        end
        if (phase == 3) begin
          core_reset(rng_range(16, 40), real'(rng_range(5, 95)) / 100.0);
          wait_core_ready();
        end else begin
          ring_reset(rng_range(8, 20), real'(rng_range(5, 95)) / 100.0);
        end
        reset_hold = 1'b0;
      end
      wait_cycles(rng_range(1200, 2200));
    end
    background_on = 1'b0;
    while (background_busy) begin
      @(negedge clk);
    end
    gen_on = 1'b0;
  endtask

  // ========================================================================
  // Run selection and watchdog
  // ========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("age_count=%d", age_count));
    if ($test$plusargs("no_wrap")) begin
      wrap_run = 1'b0;
    end
    rng_seed(seed);
    $display("rob_tb: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "age":   watchdog_ns = 800000.0;
      default: watchdog_ns = 200000.0;
    endcase

    // Both resets from time zero, ring reset released first
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_core_ready();
    wait_ring_idle();

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "faults":       test_faults();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "age":          test_age();
      "race":         test_race();
      "fill":         test_fill();
      "random":       test_random();
      default: begin
        report_error($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_test();
  end

  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog at %0t, cycle %0d, test %s", $realtime, cycle, test_name);
        model.dump_live(8);
        $finish;
      end
    end
  end

endmodule
