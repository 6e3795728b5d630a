`timescale 1ns/1ps

// Top-level bench of taa_array, one run per +test= name
module taa_array_tb;
  import taa_tb_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         act_valid;
  logic         act_ready;
  logic [255:0] act_data;
  logic         wt_valid;
  logic         wt_ready;
  logic [2:0]   wt_dest;
  logic [255:0] wt_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  taa_array dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .wt_valid      (wt_valid),
    .wt_ready      (wt_ready),
    .wt_dest       (wt_dest),
    .wt_data       (wt_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  taa_tb_env env (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .wt_valid      (wt_valid),
    .wt_ready      (wt_ready),
    .wt_dest       (wt_dest),
    .wt_data       (wt_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in)
  );

  // Run selection
  initial begin
    string test;
    int seed;
    #0.1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    env.test_name = {"test=", test};
    if ($value$plusargs("seed=%d", seed))
      env.draw_state = seed;
    case (test)
      "workload": run_workload();
      "extremes": run_extremes();
      "sparsity": run_sparsity();
      "short": run_short();
      "backpressure": run_backpressure();
      "weight_order": run_weight_order();
      "compute_reset": run_compute_reset();
      "fabric_reset": run_fabric_reset();
      "min_reset": run_min_reset();
      "registers": run_registers();
      default: env.fail({"unknown test ", test});
    endcase
    env.print_summary();
    $display("BENCH PASS");
    $finish;
  end

  // Sustained workload: K = 512 at 40% zero weights, every port at full rate
  task automatic run_workload();
    int p;
    real rate;
    env.cycle_limit = 30000;
    env.new_pass(512, 40, p);
    env.bring_up();
    env.start_pass();
    env.wait_pass(p);
    rate = real'(env.chunks_taken[p] - 1) / real'(env.last_chunk_cycle[p] - env.first_chunk_cycle[p]);
    $display("FIGURE tile_chunks_per_cycle %.4f", rate);
    $display("FIGURE cycles %0d", env.done_cycle[p] - env.first_chunk_cycle[p]);
    $display("FIGURE workload_start_ns %.1f", (env.first_chunk_cycle[p] - 0.5) * env.period_ns);
    $display("FIGURE workload_end_ns %.1f", (env.last_chunk_cycle[p] - 0.5) * env.period_ns);
    env.check_idle("workload");
  endtask

  // Largest sums at 16,384 columns, including -1 times -128
  task automatic run_extremes();
    int p;
    env.cycle_limit = 30000;
    env.new_extreme_pass(512, p);
    env.bring_up();
    env.start_pass();
    env.wait_pass(p);
    env.check_idle("extremes");
  endtask

  // All-zero weights (no sign beats at all), all-nonzero weights (three cycles a chunk), then
  // each element of each row at every rank. The last column chunk of each pass comes in
  // pairs, with pauses long enough for the chunk buffer and the windows to run empty.
  task automatic run_sparsity();
    int sparse;
    int dense;
    int ranks;
    env.cycle_limit = 10000;
    env.act_pair_pause = 24;
    env.new_pass(40, 100, sparse);
    env.new_pass(40, 0, dense);
    env.new_rank_pass(32, ranks);
    env.bring_up();
    for (int index = 0; index < 3; index++)
      env.start_pass();
    env.wait_pass(sparse);
    env.wait_pass(dense);
    env.wait_pass(ranks);
    env.check_idle("sparsity");
  endtask

  // Passes of one to seven column chunks back to back, bound by the result port
  task automatic run_short();
    int zero_pct [4] = '{40, 100, 0, 99};
    int lengths [4] = '{2, 3, 5, 7};
    int last;
    longint first_done;
    env.cycle_limit = 10000;
    for (int index = 0; index < 4; index++)
      env.new_pass(1, zero_pct[index], last);
    for (int index = 0; index < 4; index++)
      env.new_pass(lengths[index], 40, last);
    env.bring_up();
    for (int index = 0; index < 8; index++)
      env.start_pass();
    env.wait_pass(last);
    first_done = env.done_cycle[0];
    $display("short: K = 1 passes ended %0d, %0d and %0d cycles apart", env.done_cycle[1] - first_done,
             env.done_cycle[2] - env.done_cycle[1], env.done_cycle[3] - env.done_cycle[2]);
    env.check_idle("short");
  endtask

  // Long res_ready low periods, weights late and slow, gaps in the activations
  task automatic run_backpressure();
    int first;
    int second;
    env.cycle_limit = 20000;
    env.res_mode = READY_BURSTS;
    env.wt_not_before = 800;
    env.wt_gap = 8;
    env.act_gap = 3;
    env.wt_order = ORDER_RANDOM;
    env.new_pass(24, 40, first);
    env.new_pass(24, 40, second);
    env.bring_up();
    env.start_pass();
    env.start_pass();
    env.wait_pass(first);
    @(posedge clk);
    env.res_mode = READY_RANDOM;
    env.wt_gap = 2;
    env.wait_pass(second);
    env.check_idle("backpressure");
  endtask

  // Weight orders at the edges of the interleave rule, sent ahead until the rings fill
  task automatic run_weight_order();
    int last;
    env.cycle_limit = 10000;
    env.wt_order = ORDER_DOWN;
    env.new_pass(64, 0, last);
    env.wt_order = ORDER_UP;
    env.new_pass(64, 99, last);
    env.wt_order = ORDER_SIGN_FIRST;
    env.new_pass(32, 0, last);
    env.bring_up();
    for (int index = 0; index < 3; index++)
      env.start_pass();
    env.wait_pass(last);
    env.check_idle("weight_order");
  endtask

  // Compute reset alone in mid-traffic, at each phase of a transfer on the data ports
  task automatic run_compute_reset();
    string names [6] = '{"chunk taken", "chunk held back", "weight beat taken", "weight beat held back",
                         "result beat taken", "drain with res_ready low"};
    env.cycle_limit = 20000;
    env.bring_up();
    for (int scenario = 0; scenario < 6; scenario++) begin
      int first;
      int second;
      int refused;
      int stalled;
      longint fell;
      string what;
      what = {"compute reset, ", names[scenario]};

      if (scenario == 3)
        env.new_pass(48, 0, first);
      else if (scenario == 5)
        env.new_pass(8, 40, first);
      else
        env.new_pass(12, 40, first);
      if (scenario == 5) begin
        @(posedge clk);
        env.res_mode = READY_LOW;
      end
      if (scenario != 1 && scenario != 3)
        env.start_pass();

      // Reset moment
      stalled = 0;
      case (scenario)
        0: begin
          do begin
            @(negedge clk);
            #0.01;
          end while (!(act_valid && act_ready) || env.chunks_taken[first] < 20);
          #(0.1 * env.period_ns);
        end
        1: begin
          while (stalled < 30) begin
            @(negedge clk);
            #0.01;
            stalled = (act_valid && !act_ready) ? stalled + 1 : 0;
          end
          #(0.3 * env.period_ns);
        end
        2: begin
          do begin
            @(negedge clk);
            #0.01;
          end while (!(wt_valid && wt_ready) || env.chunks_taken[first] < 8);
          #(0.45 * env.period_ns);
        end
        3: begin
          while (stalled < 30) begin
            @(negedge clk);
            #0.01;
            stalled = (wt_valid && !wt_ready) ? stalled + 1 : 0;
          end
          #(0.2 * env.period_ns);
        end
        4: begin
          do begin
            @(negedge clk);
            #0.01;
          end while (!(res_valid && res_ready) || env.beat_count[first] < 20);
          #(0.05 * env.period_ns);
        end
        default: begin
          while (stalled < 60) begin
            @(negedge clk);
            #0.01;
            stalled = (res_valid && !res_ready) ? stalled + 1 : 0;
          end
          #(0.35 * env.period_ns);
        end
      endcase
      fell = env.cycle;
      env.first_weight_edges = -1;
      env.compute_reset_now(4 + scenario);

      // Fabric view during the reset
      repeat (8) @(posedge clk);
      env.expect_reg(REG_STATUS, 1 << COMPUTE_RESET, 1 << COMPUTE_RESET, {what, ", STATUS"});
      env.expect_error(1'b1, REG_CTRL, 32'd1, 3'd2, {what, ", START while COMPUTE_RESET is set"});

      // A new pass from the first cycle after the reset
      @(posedge clk);
      env.res_mode = READY_ALWAYS;
      env.new_pass((scenario == 5) ? 8 : 2, 40, second);
      env.start_pass_asap(400, refused);
      env.wait_pass(second);
      if (env.first_weight_edges > 40)
        env.fail($sformatf("%s: first weight beat taken %0d cycles after rst_n rose", what, env.first_weight_edges));
      $display("%s: START refused %0d times, first weight beat %0d cycles after rst_n rose",
               what, refused, env.first_weight_edges);
      env.rebase_counters(fell, what);
    end
    env.check_idle("compute_reset");
  endtask

  // Fabric reset alone, in mid-traffic and in the crossing of a start command
  task automatic run_fabric_reset();
    int busy;
    int late;
    int last;
    env.cycle_limit = 20000;
    env.bring_up();

    // During a register read, with a pass running
    env.new_pass(16, 40, busy);
    env.start_pass();
    wait (env.chunks_taken[busy] >= 40);
    fork
      begin
        logic [31:0] rdata;
        bit error;
        bit lost;
        lost = 1'b0;
        while (!lost)
          env.ahb_single(1'b0, REG_STATUS, '0, rdata, error, lost);
      end
      begin
        repeat (5) @(posedge hclk);
        #0.4;
        env.fabric_reset_now(4, FABRIC_RESET_MIN_CLK);
      end
    join
    env.first_access_while_stale("fabric reset in mid-traffic");
    env.check_fabric_reset_values("fabric reset in mid-traffic");
    env.reg_write(REG_IRQ_ENABLE, 32'h3);
    env.resolve_stale("fabric reset in mid-traffic");
    env.expect_reg(REG_IRQ_STATUS, 32'h3, 32'h0, "stale completion, IRQ_STATUS");
    env.expect_reg(REG_DONE, 32'hffff, 32'h0, "stale completion, PASSES_DONE");

    // A counted pass raises the interrupt
    env.new_pass(4, 40, last);
    @(posedge hclk);
    env.irq_overflow_only = 1'b0;
    env.irq_seen = 1'b0;
    env.start_pass();
    env.wait_pass(last);
    repeat (20) @(posedge hclk);
    if (!env.irq_seen || ahb_irq !== 1'b1)
      env.fail("PASS_DONE interrupt not raised after the fabric reset");
    env.reg_write(REG_IRQ_STATUS, 32'h1);
    env.reg_write(REG_IRQ_ENABLE, 32'h2);
    env.expect_irq(1'b0, "PASS_DONE cleared");
    env.irq_overflow_only = 1'b1;

    // In the crossing of a start command
    for (int offset = 0; offset < 6; offset += 2) begin
      string what;
      longint fell;
      what = $sformatf("fabric reset %0d cycles into a START", offset);
      env.new_pass(6, 40, busy);
      env.new_pass(2, 40, late);
      env.start_pass();
      wait (env.chunks_taken[busy] >= 8);
      env.start_under_reset(1, offset, fell);
      env.first_access_while_stale(what);
      env.check_fabric_reset_values(what);
      env.reg_write(REG_IRQ_ENABLE, 32'h2);
      env.resolve_stale(what);
      if (env.next_to_start == late)
        env.start_pass();
      env.new_pass(1, 40, last);
      env.start_pass();
      env.wait_pass(last);
    end
    env.check_idle("fabric_reset");
  endtask

  // Both resets at their minimum length, alone and together, from random traffic and in the
  // crossings of a start command and of a pass completion
  task automatic run_min_reset();
    string kinds [3] = '{"compute reset", "fabric reset", "both resets"};
    env.cycle_limit = 30000;
    env.bring_up();
    env.res_mode = READY_RANDOM;
    env.act_gap = 2;
    env.wt_gap = 2;
    env.wt_order = ORDER_RANDOM;

    // From random traffic
    for (int kind = 0; kind < 3; kind++) begin
      longint fell;
      int p;
      env.new_pass(8, 40, p);
      env.start_pass();
      repeat (50 + env.random_below(300)) @(posedge clk);
      #(0.1 * env.random_below(10) * env.period_ns);
      fell = env.cycle;
      env.minimum_reset(kind);
      env.recover(kind, fell, {kinds[kind], " from random traffic"});
    end

    // In the crossing of a start command
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 9; offset += 4) begin
        longint fell;
        int p;
        env.new_pass(1, 40, p);
        env.start_under_reset(kind, offset, fell);
        env.recover(kind, fell, $sformatf("%s %0d cycles into a START", kinds[kind], offset));
      end

    // In the crossing of a pass completion
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 6; offset += 3) begin
        longint fell;
        env.completion_under_reset(kind, offset, fell);
        env.recover(kind, fell, $sformatf("%s %0d cycles after a pass ended", kinds[kind], offset));
      end
    env.check_idle("min_reset");
  endtask

  // Every register, reset values, every ERROR response, busy starts, interrupts
  task automatic run_registers();
    logic [31:0] value;
    int p;
    env.cycle_limit = 20000;
    env.bring_up();
    env.wait_status_clear(32'h1f, 100, "after power-on");

    // Reset values
    env.expect_reg(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL");
    env.expect_reg(REG_PASS_LEN, 32'hffff_ffff, 32'd1, "PASS_LEN");
    env.expect_reg(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS");
    env.expect_reg(REG_IRQ_STATUS, 32'hffff_ffff, 32'h0, "IRQ_STATUS");
    env.expect_reg(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h2, "IRQ_ENABLE");
    env.expect_reg(REG_STARTED, 32'hffff_ffff, 32'h0, "PASSES_STARTED");
    env.expect_reg(REG_DONE, 32'hffff_ffff, 32'h0, "PASSES_DONE");
    env.reg_read(REG_ID, value);
    if (value[31:8] !== 24'h7aa010 || value[7:0] < 8 || value[7:0] > 16)
      env.fail($sformatf("ID reads 0x%08h", value));
    $display("registers: ID 0x%08h, %0d adder lanes per row", value, value[7:0]);

    // Writable fields
    env.reg_write(REG_PASS_LEN, 32'd512);
    env.expect_reg(REG_PASS_LEN, 32'hffff_ffff, 32'd512, "PASS_LEN after 512");
    env.reg_write(REG_PASS_LEN, 32'd300);
    env.expect_reg(REG_PASS_LEN, 32'hffff_ffff, 32'd300, "PASS_LEN after 300");
    env.reg_write(REG_IRQ_ENABLE, 32'hffff_ffff);
    env.expect_reg(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h3, "IRQ_ENABLE after all ones");
    env.reg_write(REG_IRQ_ENABLE, 32'h2);
    env.reg_write(REG_IRQ_STATUS, 32'hffff_ffff);
    env.expect_reg(REG_IRQ_STATUS, 32'hffff_ffff, 32'h0, "IRQ_STATUS after clearing nothing");
    env.reg_write(REG_CTRL, 32'h0);

    // Without hsel the slave ignores the access
    begin
      bit lost;
      env.request(0, 1'b1, REG_PASS_LEN, 32'd7, 3'd2, 1'b0);
      env.ahb_issue(1, lost);
      if (env.rsp_error[0])
        env.fail("access with ahb_hsel low got ERROR");
      env.expect_reg(REG_PASS_LEN, 32'hffff_ffff, 32'd300, "PASS_LEN after a write with ahb_hsel low");
    end

    // ERROR responses, each without effect
    env.expect_error(1'b1, REG_PASS_LEN, 32'd0, 3'd2, "PASS_LEN of 0");
    env.expect_error(1'b1, REG_PASS_LEN, 32'd513, 3'd2, "PASS_LEN of 513");
    env.expect_error(1'b1, REG_PASS_LEN, 32'd1023, 3'd2, "PASS_LEN of 1023");
    env.expect_error(1'b1, REG_STATUS, 32'h1f, 3'd2, "write to STATUS");
    env.expect_error(1'b1, REG_STARTED, 32'h5, 3'd2, "write to PASSES_STARTED");
    env.expect_error(1'b1, REG_DONE, 32'h5, 3'd2, "write to PASSES_DONE");
    env.expect_error(1'b1, REG_ID, 32'h5, 3'd2, "write to ID");
    env.expect_error(1'b0, 12'h020, 32'h0, 3'd2, "read of 0x020");
    env.expect_error(1'b1, 12'h020, 32'h1, 3'd2, "write to 0x020");
    env.expect_error(1'b0, 12'hffc, 32'h0, 3'd2, "read of 0xffc");
    env.expect_error(1'b1, 12'h800, 32'h1, 3'd2, "write to 0x800");
    env.expect_error(1'b0, 12'h006, 32'h0, 3'd2, "unaligned read");
    env.expect_error(1'b1, 12'h005, 32'd9, 3'd2, "unaligned write");
    env.expect_error(1'b1, 12'h002, 32'h1, 3'd2, "unaligned write near CTRL");
    env.expect_error(1'b0, REG_PASS_LEN, 32'h0, 3'd0, "byte read");
    env.expect_error(1'b1, REG_PASS_LEN, 32'd9, 3'd1, "halfword write");
    env.expect_error(1'b1, REG_PASS_LEN, 32'd9, 3'd0, "byte write");
    env.expect_error(1'b1, REG_CTRL, 32'd1, 3'd1, "halfword START");
    env.expect_error(1'b1, REG_PASS_LEN, 32'd9, 3'd3, "doubleword write");
    env.expect_reg(REG_PASS_LEN, 32'hffff_ffff, 32'd300, "PASS_LEN after refused writes");
    env.expect_reg(REG_ID, 32'hffff_0000, 32'h7aa0_0000, "ID after refused write");
    repeat (20) @(posedge clk);
    env.expect_reg(REG_STATUS, 32'h1f, 32'h0, "STATUS after refused writes");
    env.expect_reg(REG_STARTED, 32'hffff, 32'h0, "PASSES_STARTED after refused writes");

    // Two passes queued and a third crossing; a fourth START is refused, and a PASS_LEN write
    // does not reach the crossing command
    begin
      int first;
      int third;
      @(posedge clk);
      env.act_enable = 1'b0;
      env.new_pass(4, 40, first);
      env.new_pass(4, 40, p);
      env.new_pass(4, 40, third);
      env.start_pass();
      env.start_pass();
      env.wait_status_clear(1 << CMD_BUSY, 100, "second start");
      env.reg_write(REG_PASS_LEN, 32'd4);
      env.reg_write(REG_CTRL, 32'd1);
      env.fabric_epoch[third] = env.fabric_resets;
      env.started_model++;
      env.next_to_start++;
      env.expect_error(1'b1, REG_CTRL, 32'd1, 3'd2, "START while CMD_BUSY");
      env.reg_write(REG_PASS_LEN, 32'd7);
      repeat (100) @(posedge clk);
      env.expect_reg(REG_STATUS, 32'h3, 32'h3, "STATUS with a command waiting");
      env.expect_error(1'b1, REG_CTRL, 32'd1, 3'd2, "START while a command waits");
      @(posedge clk);
      env.act_enable = 1'b1;
      env.wait_pass(third);
      env.expect_reg(REG_PASS_LEN, 32'hffff_ffff, 32'd7, "PASS_LEN after the waiting command");
    end

    // Interrupt set, masked and cleared
    repeat (20) @(posedge hclk);
    env.expect_reg(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after three passes");
    env.expect_irq(1'b0, "PASS_DONE pending and masked");
    env.irq_overflow_only = 1'b0;
    env.reg_write(REG_IRQ_ENABLE, 32'h3);
    env.expect_irq(1'b1, "PASS_DONE pending and enabled");
    env.reg_write(REG_IRQ_STATUS, 32'h1);
    env.expect_irq(1'b0, "PASS_DONE cleared");
    env.expect_reg(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after clearing");

    // W1C meeting a completion. A lone W1C gives the delay from its data phase to the fall of
    // ahb_irq; the same delay then tells for each pass whether the clear met the set.
    begin
      longint clear_delay;
      int met;
      int passes;
      env.new_pass(1, 40, p);
      env.start_pass();
      env.wait_pass(p);
      env.expect_irq(1'b1, "PASS_DONE before the calibration");
      env.irq_seen = 1'b1;
      env.irq_fall_hcycle = 0;
      env.reg_write(REG_IRQ_STATUS, 32'h1);
      env.expect_irq(1'b0, "PASS_DONE after the calibration");
      #0.01;
      clear_delay = env.irq_fall_hcycle - env.rsp_hcycle[0];
      met = 0;
      passes = 0;
      for (int offset = 0; passes < 6 || (met == 0 && passes < 16); offset = (offset + 1) % 6) begin
        logic [31:0] done_before;
        logic [31:0] done_after;
        logic [31:0] status;
        longint lead;
        longint clear_hcycle;
        passes++;
        env.new_pass(1, 40, p);
        env.reg_read(REG_DONE, done_before);
        env.start_pass();
        env.irq_seen = 1'b0;
        env.irq_fall_hcycle = 0;
        wait (env.beat_count[p] == 256);
        repeat (offset) @(posedge hclk);
        env.reg_write(REG_IRQ_STATUS, 32'h1);
        clear_hcycle = env.rsp_hcycle[0];
        repeat (12) @(posedge hclk);
        env.reg_read(REG_IRQ_STATUS, status);
        env.reg_read(REG_DONE, done_after);
        if (done_after[15:0] != done_before[15:0] + 1)
          env.fail($sformatf("W1C %0d cycles after the last beat: PASSES_DONE went from %0d to %0d",
                             offset, done_before[15:0], done_after[15:0]));
        if (!env.irq_seen)
          env.fail($sformatf("W1C %0d cycles after the last beat: PASS_DONE never showed, so the clear beat the completion",
                             offset));
        lead = env.irq_rise_hcycle - clear_hcycle - clear_delay;
        if (lead == 0)
          met++;
        if (status[0] !== (lead >= 0))
          env.fail($sformatf("W1C %0d cycles after the last beat, set %0d cycles after the clear: PASS_DONE reads %0d",
                             offset, lead, status[0]));
        $display("registers: W1C %0d hclk cycles after the last beat, completion %0d cycles after the clear, PASS_DONE %0d",
                 offset, lead, status[0]);
        env.reg_write(REG_IRQ_STATUS, 32'h1);
      end
      if (met == 0)
        env.fail("no W1C met a completion in 16 passes");
    end
    env.reg_write(REG_IRQ_ENABLE, 32'h2);
    env.irq_overflow_only = 1'b1;
    env.check_idle("registers");
  endtask

endmodule
