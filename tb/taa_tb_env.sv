`timescale 1ns/1ps

// Clocks, port drivers, monitors and reference sums for the taa_array benches
module taa_tb_env
  import taa_tb_pkg::*;
(
  output logic         clk,
  output logic         rst_n,
  output logic         hclk,
  output logic         hresetn,

  output logic         act_valid,
  input  logic         act_ready,
  output logic [255:0] act_data,

  output logic         wt_valid,
  input  logic         wt_ready,
  output logic [2:0]   wt_dest,
  output logic [255:0] wt_data,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [63:0]  res_data,

  output logic         ahb_hsel,
  output logic [11:0]  ahb_haddr,
  output logic [1:0]   ahb_htrans,
  output logic         ahb_hwrite,
  output logic [2:0]   ahb_hsize,
  output logic [31:0]  ahb_hwdata,
  output logic         ahb_hready,
  input  logic         ahb_hreadyout,
  input  logic [31:0]  ahb_hrdata,
  input  logic         ahb_hresp,
  input  logic         ahb_irq,

  output logic         test_mode,
  output logic         scan_en,
  output logic [23:0]  scan_in
);

  localparam int ROWS = 64;
  localparam int MAX_CHUNKS = 2048;
  localparam int MAX_PASSES = 256;
  localparam real HCLK_HALF_NS = 1.003;

  // Run state
  string test_name = "";
  real period_ns = 1.0;
  longint cycle = 0;
  longint hcycle = 0;
  longint cycle_limit = 100000;
  longint last_progress = 0;
  int idle_limit = 6000;
  logic [31:0] noise = 32'h1234_5677;
  logic [31:0] draw_state = 32'd1;

  // Passes
  logic [31:0] bitmap [ROWS][MAX_CHUNKS];
  logic [31:0] negative [ROWS][MAX_CHUNKS];
  logic [255:0] activation [MAX_CHUNKS * 8];
  int chunk_count = 0;
  int pass_count = 0;
  int pass_len [MAX_PASSES];
  int pass_base [MAX_PASSES];
  int expected [MAX_PASSES][ROWS][8];
  bit received [MAX_PASSES][ROWS][4];
  int beat_count [MAX_PASSES];
  bit aborted [MAX_PASSES];
  longint done_cycle [MAX_PASSES];
  int fabric_epoch [MAX_PASSES];
  int chunks_taken [MAX_PASSES];
  longint first_chunk_cycle [MAX_PASSES];
  longint last_chunk_cycle [MAX_PASSES];
  int epoch_first = 0;
  int passes_completed = 0;
  int wt_order = ORDER_ROUND_ROBIN;
  logic [258:0] wt_seq [$];

  // Producers and consumer
  int act_next = 0;
  int act_limit = 0;
  bit act_pending = 1'b0;
  bit act_enable = 1'b0;
  int act_gap = 0;
  int act_wait = 0;
  int act_pair_pause = 0;
  int act_pass = 0;
  longint act_count = 0;

  int wt_next = 0;
  bit wt_pending = 1'b0;
  bit wt_enable = 1'b0;
  int wt_gap = 0;
  int wt_wait = 0;
  longint wt_not_before = 0;
  longint wt_count = 0;

  int res_mode = READY_ALWAYS;
  int res_phase_left = 0;
  bit res_phase_high = 1'b0;
  bit results_on = 1'b0;
  longint res_count = 0;
  logic [63:0] res_data_last = '0;
  bit res_stalled = 1'b0;

  // Reset tracking
  int low_edges = 0;
  int high_edges = 1000;
  int pulse_edges = 0;
  bit checks_on = 1'b0;
  longint reset_transfers = 0;
  int hlow_edges = 0;
  int hhigh_edges = 1000;
  bit fabric_up = 1'b0;
  bit irq_overflow_only = 1'b1;
  bit irq_seen = 1'b0;
  longint irq_rise_hcycle = 0;
  longint irq_fall_hcycle = 0;
  int first_weight_edges = -1;

  // Fabric model
  int fabric_resets = 0;
  int started_model = 0;
  int done_model = 0;
  int next_to_start = 0;
  longint stale_clear_cycle = 0;

  // AHB-Lite requests
  bit req_write [16];
  logic [11:0] req_addr [16];
  logic [2:0] req_size [16];
  logic [31:0] req_wdata [16];
  bit req_sel [16];
  logic [31:0] rsp_rdata [16];
  bit rsp_error [16];
  int rsp_waits [16];
  longint rsp_hcycle [16];

  initial begin
    for (int p = 0; p < MAX_PASSES; p++)
      clear_pass(p);
    for (int index = 0; index < 16; index++) begin
      request(index, 1'b0, '0, '0);
      rsp_rdata[index] = '0;
      rsp_error[index] = 1'b0;
      rsp_waits[index] = 0;
      rsp_hcycle[index] = 0;
    end
  end

  // Clocks
  // hclk runs 6 ps slow of 2 ns from an odd offset, so its edges walk through every clk phase.
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.613;
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // Fixed inputs
  assign ahb_hready = ahb_hreadyout;

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    act_valid = 1'b0;
    act_data = '0;
    wt_valid = 1'b0;
    wt_dest = '0;
    wt_data = '0;
    res_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  // Failure and watchdog
  function automatic void fail(input string why);
    $display("BENCH FAIL %s, clk cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, why);
    $finish;
  endfunction

  always @(posedge clk) begin
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run longer than %0d clk cycles", cycle_limit));
    if (cycle - last_progress > idle_limit)
      fail($sformatf("watchdog: no transfer on any data port for %0d cycles (%0d of %0d chunks and %0d of %0d weight beats taken, next beat for destination %0d, %0d result beats, act_ready %b, wt_ready %b, res_valid %b)",
                     idle_limit, act_next, act_limit, wt_next, wt_seq.size(), wt_dest, res_count, act_ready, wt_ready, res_valid));
  end

  // Generators
  function automatic int unsigned random_below(input int unsigned limit);
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return (limit == 0) ? 0 : noise % limit;
  endfunction

  function automatic logic [31:0] draw();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return draw_state;
  endfunction

  // Pass tables
  function automatic void clear_pass(input int p);
    beat_count[p] = 0;
    aborted[p] = 1'b0;
    done_cycle[p] = 0;
    fabric_epoch[p] = -1;
    chunks_taken[p] = 0;
    first_chunk_cycle[p] = 0;
    last_chunk_cycle[p] = 0;
    for (int slot = 0; slot < ROWS * 4; slot++)
      received[p][slot / 4][slot % 4] = 1'b0;
  endfunction

  function automatic int allocate_pass(input int k);
    int p;
    if (pass_count >= MAX_PASSES || chunk_count + k > MAX_CHUNKS)
      fail("bench pass tables full");
    p = pass_count;
    pass_count++;
    clear_pass(p);
    pass_len[p] = k;
    pass_base[p] = chunk_count;
    chunk_count += k;
    return p;
  endfunction

  // Inner loops run over more than 64 values each, so Verilator keeps them as loops.
  function automatic void compute_expected(input int p);
    int sum [ROWS][8];
    for (int slot = 0; slot < ROWS * 8; slot++)
      sum[slot / 8][slot % 8] = 0;
    for (int j = pass_base[p]; j < pass_base[p] + pass_len[p]; j++)
      for (int slot = 0; slot < 8 * 32; slot++) begin
        logic signed [7:0] element;
        int value;
        int t;
        int e;
        t = slot / 32;
        e = slot % 32;
        element = activation[8 * j + t][8 * e +: 8];
        value = int'(element);
        for (int row = 0; row < ROWS; row++)
          if (bitmap[row][j][e])
            sum[row][t] += negative[row][j][e] ? -value : value;
      end
    for (int slot = 0; slot < ROWS * 8; slot++)
      expected[p][slot / 8][slot % 8] = sum[slot / 8][slot % 8];
  endfunction

  function automatic logic [127:0] bitmap_word(input int chain, input int tile, input int j);
    int row;
    row = 16 * chain + 4 * tile;
    return {bitmap[row + 3][j], bitmap[row + 2][j], bitmap[row + 1][j], bitmap[row][j]};
  endfunction

  // Weight beats of one pass, group by group, interleaved as wt_order says
  function automatic void encode_weights(input int p);
    for (int group_first = 0; group_first < pass_len[p]; group_first += 4) begin
      logic [255:0] lists [8][$];
      int group_end;
      int remaining;
      group_end = (group_first + 4 < pass_len[p]) ? group_first + 4 : pass_len[p];

      // Bitmap streams
      for (int chain = 0; chain < 4; chain++)
        for (int j = pass_base[p] + group_first; j < pass_base[p] + group_end; j++) begin
          lists[chain].push_back({bitmap_word(chain, 1, j), bitmap_word(chain, 0, j)});
          lists[chain].push_back({bitmap_word(chain, 3, j), bitmap_word(chain, 2, j)});
        end

      // Sign streams, padded at the group end
      for (int chain = 0; chain < 4; chain++) begin
        logic [255:0] beat;
        int fill;
        beat = '0;
        fill = 0;
        for (int j = pass_base[p] + group_first; j < pass_base[p] + group_end; j++)
          for (int position = 0; position < 16 * 32; position++) begin
            int row;
            int e;
            row = 16 * chain + position / 32;
            e = position % 32;
            if (bitmap[row][j][e]) begin
              beat[fill] = negative[row][j][e];
              fill++;
              if (fill == 256) begin
                lists[4 + chain].push_back(beat);
                beat = '0;
                fill = 0;
              end
            end
          end
        if (fill > 0)
          lists[4 + chain].push_back(beat);
      end

      // Interleave
      remaining = 0;
      for (int dest = 0; dest < 8; dest++)
        remaining += lists[dest].size();
      if (wt_order == ORDER_UP) begin
        for (int dest = 0; dest < 8; dest++)
          while (lists[dest].size() > 0)
            wt_seq.push_back({dest[2:0], lists[dest].pop_front()});
      end
      else if (wt_order == ORDER_DOWN) begin
        for (int dest = 7; dest >= 0; dest--)
          while (lists[dest].size() > 0)
            wt_seq.push_back({dest[2:0], lists[dest].pop_front()});
      end
      else if (wt_order == ORDER_RANDOM) begin
        while (remaining > 0) begin
          int dest;
          dest = random_below(8);
          if (lists[dest].size() > 0) begin
            wt_seq.push_back({dest[2:0], lists[dest].pop_front()});
            remaining--;
          end
        end
      end
      else begin
        if (wt_order == ORDER_SIGN_FIRST)
          while (lists[4].size() > 0) begin
            wt_seq.push_back({3'd4, lists[4].pop_front()});
            remaining--;
          end
        while (remaining > 0)
          for (int dest = 0; dest < 8; dest++)
            if (lists[dest].size() > 0) begin
              wt_seq.push_back({dest[2:0], lists[dest].pop_front()});
              remaining--;
            end
      end
    end
  endfunction

  function automatic void finish_pass(input int p);
    compute_expected(p);
    encode_weights(p);
  endfunction

  // Weights row-major, then activations in stream order, as the workload generator defines them
  function automatic int build_random(input int k, input int zero_pct);
    int p;
    p = allocate_pass(k);
    for (int row = 0; row < ROWS; row++)
      for (int column = 0; column < 32 * k; column++) begin
        logic [31:0] u;
        bit nonzero;
        u = draw();
        nonzero = (u % 1000) >= 10 * zero_pct;
        bitmap[row][pass_base[p] + column / 32][column % 32] = nonzero;
        negative[row][pass_base[p] + column / 32][column % 32] = nonzero && u[16];
      end
    draw_activations(p);
    finish_pass(p);
    return p;
  endfunction

  function automatic void draw_activations(input int p);
    for (int j = pass_base[p]; j < pass_base[p] + pass_len[p]; j++)
      for (int slot = 0; slot < 8 * 32; slot++) begin
        logic [31:0] u;
        u = draw();
        activation[8 * j + slot / 32][8 * (slot % 32) +: 8] = u[7:0];
      end
  endfunction

  // Row i has its lowest nonzero weight at column (j + i) mod 32 of chunk j and every column
  // above it nonzero. Over 32 chunks each element of each row then meets every rank it can
  // have, and so every lane and cycle that the cost rule gives it.
  function automatic int build_rank_sweep(input int k);
    int p;
    p = allocate_pass(k);
    for (int row = 0; row < ROWS; row++)
      for (int j = 0; j < k; j++) begin
        logic [31:0] nonzero;
        nonzero = 32'hffff_ffff << ((j + row) % 32);
        bitmap[row][pass_base[p] + j] = nonzero;
        negative[row][pass_base[p] + j] = nonzero & draw();
      end
    draw_activations(p);
    finish_pass(p);
    return p;
  endfunction

  // Even rows all -1, odd rows all +1; tokens 0 to 3 all -128, tokens 4 to 7 all 127
  function automatic int build_extreme(input int k);
    int p;
    p = allocate_pass(k);
    for (int row = 0; row < ROWS; row++)
      for (int j = pass_base[p]; j < pass_base[p] + k; j++) begin
        bitmap[row][j] = '1;
        negative[row][j] = (row % 2 == 0) ? '1 : '0;
      end
    for (int j = pass_base[p]; j < pass_base[p] + k; j++)
      for (int t = 0; t < 8; t++)
        activation[8 * j + t] = {32{(t < 4) ? 8'h80 : 8'h7f}};
    finish_pass(p);
    return p;
  endfunction

  // Pass builder. Every pass is generated by this one process, so the generator loops are
  // compiled once rather than at each call site.
  event build_go;
  int build_k = 0;
  int build_zero = 0;
  int build_kind = 0;
  bit build_busy = 1'b0;
  int build_result = 0;

  always @(build_go) begin
    if (build_kind == 1)
      build_result = build_extreme(build_k);
    else if (build_kind == 2)
      build_result = build_rank_sweep(build_k);
    else
      build_result = build_random(build_k, build_zero);
    act_limit = 8 * chunk_count;
    build_busy = 1'b0;
  end

  task automatic new_pass(input int k, input int zero_pct, output int p);
    build_k = k;
    build_zero = zero_pct;
    build_kind = 0;
    build_busy = 1'b1;
    ->build_go;
    wait (!build_busy);
    p = build_result;
  endtask

  task automatic new_extreme_pass(input int k, output int p);
    build_k = k;
    build_kind = 1;
    build_busy = 1'b1;
    ->build_go;
    wait (!build_busy);
    p = build_result;
  endtask

  task automatic new_rank_pass(input int k, output int p);
    build_k = k;
    build_kind = 2;
    build_busy = 1'b1;
    ->build_go;
    wait (!build_busy);
    p = build_result;
  endtask

  // Activation producer
  // Inputs change at the falling edge of clk, and a transfer is counted when valid and ready
  // are both high there, since ready comes from a register.
  function automatic bit in_last_column(input int chunk);
    for (int q = act_pass; q < pass_count; q++)
      if (chunk < 8 * (pass_base[q] + pass_len[q]))
        return chunk >= 8 * (pass_base[q] + pass_len[q] - 1);
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (!act_pending && act_enable && act_next < act_limit) begin
      if (act_wait > 0)
        act_wait--;
      else
        act_pending = 1'b1;
    end
    act_valid = act_pending;
    act_data = activation[act_next % (MAX_CHUNKS * 8)];
    if (act_pending && act_ready) begin
      while (act_pass < pass_count - 1 && act_next >= 8 * (pass_base[act_pass] + pass_len[act_pass]))
        act_pass++;
      if (chunks_taken[act_pass] == 0)
        first_chunk_cycle[act_pass] = cycle + 1;
      last_chunk_cycle[act_pass] = cycle + 1;
      chunks_taken[act_pass]++;
      act_count++;
      act_next++;
      act_pending = 1'b0;
      act_wait = (act_gap > 0) ? random_below(act_gap + 1) : 0;
      // A pause before each pair of a last column chunk lets the chunk buffer and the windows
      // run empty, so that token 7 waits alone in the window while token 6 is processed.
      if (act_pair_pause > 0 && act_next % 2 == 0 && in_last_column(act_next))
        act_wait = act_pair_pause;
      last_progress = cycle;
    end
  end

  // Weight producer
  always @(negedge clk) begin
    if (!wt_pending && wt_enable && wt_next < wt_seq.size() && cycle >= wt_not_before) begin
      if (wt_wait > 0)
        wt_wait--;
      else
        wt_pending = 1'b1;
    end
    wt_valid = wt_pending;
    if (wt_next < wt_seq.size()) begin
      wt_dest = wt_seq[wt_next][258:256];
      wt_data = wt_seq[wt_next][255:0];
    end
    if (wt_pending && wt_ready) begin
      if (first_weight_edges < 0 && rst_n && high_edges < 1000)
        first_weight_edges = high_edges;
      wt_count++;
      wt_next++;
      wt_pending = 1'b0;
      wt_wait = (wt_gap > 0) ? random_below(wt_gap + 1) : 0;
      last_progress = cycle;
    end
  end

  // Result consumer
  function automatic void take_result(input logic [63:0] beat);
    int number;
    int row;
    int pair;
    int p;
    logic [23:0] sum_even;
    logic [23:0] sum_odd;
    number = beat[63:56];
    row = beat[53:48];
    pair = beat[55:54];
    p = epoch_first + number;
    if (p >= pass_count || aborted[p] || fabric_epoch[p] == -1 && chunks_taken[p] == 0)
    begin
      fail($sformatf("result beat 0x%016h names pass %0d, which the bench never started", beat, number));
      return;
    end
    if (received[p][row][pair]) begin
      fail($sformatf("result beat 0x%016h: row %0d pair %0d of pass %0d arrived twice", beat, row, pair, number));
      return;
    end
    sum_even = expected[p][row][2 * pair][23:0];
    sum_odd = expected[p][row][2 * pair + 1][23:0];
    if (beat[23:0] !== sum_even || beat[47:24] !== sum_odd)
      fail($sformatf("pass %0d row %0d tokens %0d and %0d: expected 0x%06h 0x%06h, seen 0x%06h 0x%06h (beat 0x%016h)",
                     number, row, 2 * pair, 2 * pair + 1, sum_even, sum_odd, beat[23:0], beat[47:24], beat));
    received[p][row][pair] = 1'b1;
    beat_count[p]++;
    if (beat_count[p] == 256) begin
      done_cycle[p] = cycle + 1;
      passes_completed++;
      if (fabric_epoch[p] == fabric_resets)
        done_model++;
    end
    res_count++;
  endfunction

  always @(negedge clk) begin
    // Hold rule
    if (res_stalled && rst_n && high_edges > 33)
      if (res_valid !== 1'b1 || res_data !== res_data_last)
        fail($sformatf("result beat 0x%016h changed or withdrawn before it was taken (now valid %b, data 0x%016h)",
                       res_data_last, res_valid, res_data));

    if (res_mode == READY_ALWAYS)
      res_ready = 1'b1;
    else if (res_mode == READY_LOW)
      res_ready = 1'b0;
    else if (res_mode == READY_RANDOM)
      res_ready = random_below(4) != 0;
    else begin
      if (res_phase_left == 0) begin
        res_phase_high = !res_phase_high;
        res_phase_left = res_phase_high ? 20 + random_below(180) : 100 + random_below(500);
      end
      res_phase_left--;
      res_ready = res_phase_high;
    end

    res_stalled = checks_on && res_valid === 1'b1 && !res_ready;
    res_data_last = res_data;
    if (results_on && res_valid === 1'b1 && res_ready) begin
      take_result(res_data);
      last_progress = cycle;
    end
  end

  // Compute reset window
  always @(negedge rst_n) low_edges = 0;

  always @(posedge rst_n) begin
    pulse_edges = low_edges;
    high_edges = 0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      low_edges++;
    else if (high_edges < 1000)
      high_edges++;
  end

  // The reset takes hold by the third edge after the fall and lasts 32 cycles past the
  // synchronized rise, which comes two or three edges after the pin rises.
  function automatic bit in_compute_reset();
    return (!rst_n && low_edges >= 3) || (rst_n && pulse_edges >= 3 && high_edges <= 33);
  endfunction

  always @(negedge clk) begin
    if (!rst_n && low_edges >= 3)
      checks_on = 1'b1;
    if (checks_on) begin
      if ($isunknown({act_ready, wt_ready, res_valid}))
        fail("act_ready, wt_ready or res_valid unknown after reset");
      if (in_compute_reset() && (act_ready || wt_ready || res_valid))
        fail($sformatf("act_ready %b, wt_ready %b, res_valid %b inside the compute reset (%0d edges after rst_n %s)",
                       act_ready, wt_ready, res_valid, rst_n ? high_edges : low_edges, rst_n ? "rose" : "fell"));
      if (!rst_n && ((act_valid && act_ready) || (wt_valid && wt_ready) || (res_valid && res_ready)))
        reset_transfers++;
    end
  end

  // Fabric reset window
  always @(negedge hresetn) hlow_edges = 0;
  always @(posedge hresetn) hhigh_edges = 0;

  always @(posedge hclk) begin
    if (!hresetn)
      hlow_edges++;
    else if (hhigh_edges < 1000)
      hhigh_edges++;
  end

  always @(negedge hclk) begin
    // A data phase pending when hresetn falls may hold ready low until the
    // synchronized reset acts, at the third hclk edge.
    if (!hresetn && hlow_edges >= 3 && ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low while hresetn is low");
    if (fabric_up && hresetn) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
        fail("ahb_hreadyout, ahb_hresp or ahb_irq unknown after reset");
      if (irq_overflow_only && ahb_irq)
        fail("ahb_irq high with only the OVERFLOW interrupt enabled: a tile flagged a schedule fault");
      if (ahb_irq === 1'b1 && !irq_seen)
        irq_rise_hcycle = hcycle;
      if (ahb_irq === 1'b1)
        irq_seen = 1'b1;
      if (ahb_irq === 1'b0 && irq_seen && irq_fall_hcycle == 0)
        irq_fall_hcycle = hcycle;
    end
  end

  // Wait states that the interface allows
  function automatic int expected_waits(input int index);
    if (req_sel[index] && req_write[index] && req_size[index] == 3'd2 &&
        (req_addr[index] == 12'h000 || req_addr[index] == 12'h004))
      return 1;
    return 0;
  endfunction

  // AHB-Lite master
  function automatic void request(input int index, input bit write, input logic [11:0] addr,
                                  input logic [31:0] wdata, input logic [2:0] size = 3'd2, input bit sel = 1'b1);
    req_write[index] = write;
    req_addr[index] = addr;
    req_wdata[index] = wdata;
    req_size[index] = size;
    req_sel[index] = sel;
  endfunction

  // Requests 0 to count-1 back to back; an address phase driven at a falling edge of hclk is
  // sampled at the next rising edge.
  task automatic ahb_issue(input int count, output bit lost);
    int address_index;
    int data_index;
    bit error_seen;
    address_index = 0;
    data_index = -1;
    error_seen = 1'b0;
    lost = 1'b0;
    for (int index = 0; index < count; index++) begin
      rsp_waits[index] = 0;
      rsp_error[index] = 1'b0;
      rsp_rdata[index] = '0;
    end
    while (address_index < count || data_index >= 0) begin
      @(negedge hclk);
      if (!hresetn) begin
        lost = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        return;
      end
      if (address_index < count) begin
        ahb_hsel = req_sel[address_index];
        ahb_htrans = 2'b10;
        ahb_haddr = req_addr[address_index];
        ahb_hwrite = req_write[address_index];
        ahb_hsize = req_size[address_index];
      end
      else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      if (data_index >= 0)
        ahb_hwdata = req_wdata[data_index];
      if (ahb_hreadyout) begin
        if (data_index >= 0) begin
          rsp_rdata[data_index] = ahb_hrdata;
          rsp_error[data_index] = ahb_hresp;
          rsp_hcycle[data_index] = hcycle;
          if (ahb_hresp && !error_seen)
            fail($sformatf("ERROR response to 0x%03h lasted one cycle", req_addr[data_index]));
          if (!ahb_hresp && error_seen)
            fail($sformatf("ERROR response to 0x%03h ended with OKAY", req_addr[data_index]));
          // Writes to CTRL and PASS_LEN take one wait state, since their
          // response depends on the write data. Every other access takes none.
          // A refused write may end with ERROR before its wait state.
          if (hhigh_edges > 4 && rsp_waits[data_index] != expected_waits(data_index) &&
              !(rsp_error[data_index] && rsp_waits[data_index] < expected_waits(data_index)))
            fail($sformatf("access to 0x%03h had %0d wait states, expected %0d",
                           req_addr[data_index], rsp_waits[data_index], expected_waits(data_index)));
        end
        error_seen = 1'b0;
        if (address_index < count) begin
          data_index = address_index;
          address_index++;
        end
        else
          data_index = -1;
      end
      else if (data_index >= 0) begin
        if (ahb_hresp)
          error_seen = 1'b1;
        else
          rsp_waits[data_index]++;
        if (rsp_waits[data_index] > 3)
          fail($sformatf("access to 0x%03h waited more than three cycles", req_addr[data_index]));
      end
    end
  endtask

  task automatic ahb_single(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit lost,
                            input logic [2:0] size = 3'd2);
    request(0, write, addr, wdata, size);
    ahb_issue(1, lost);
    rdata = rsp_rdata[0];
    error = rsp_error[0];
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    bit lost;
    ahb_single(1'b0, addr, '0, rdata, error, lost);
    if (lost)
      fail($sformatf("read of 0x%03h cut by an unplanned fabric reset", addr));
    if (error)
      fail($sformatf("read of 0x%03h got ERROR", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    bit lost;
    ahb_single(1'b1, addr, wdata, rdata, error, lost);
    if (lost)
      fail($sformatf("write to 0x%03h cut by an unplanned fabric reset", addr));
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR", wdata, addr));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input string what);
    logic [31:0] rdata;
    bit error;
    bit lost;
    ahb_single(write, addr, wdata, rdata, error, lost, size);
    if (lost || !error)
      fail($sformatf("%s: expected ERROR, got OKAY", what));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, rdata, value, mask));
  endtask

  task automatic wait_status_clear(input logic [31:0] mask, input int limit, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    reg_read(REG_STATUS, status);
    while ((status & mask) != 0) begin
      tries++;
      if (tries > limit)
        fail($sformatf("%s: STATUS stayed 0x%02h", what, status));
      reg_read(REG_STATUS, status);
    end
    if (mask[STALE] && stale_clear_cycle == 0)
      stale_clear_cycle = cycle;
  endtask

  // Passes from the fabric side
  task automatic start_pass();
    int p;
    p = next_to_start;
    if (p >= pass_count)
      fail("bench started a pass it never built");
    wait_status_clear((1 << CMD_BUSY) | (1 << COMPUTE_RESET) | (1 << STALE), 20000, "waiting to start a pass");
    reg_write(REG_PASS_LEN, pass_len[p]);
    reg_write(REG_CTRL, 32'd1);
    fabric_epoch[p] = fabric_resets;
    started_model++;
    next_to_start++;
  endtask

  task automatic wait_pass(input int p, input longint limit = 60000);
    longint begin_cycle;
    begin_cycle = cycle;
    while (beat_count[p] < 256) begin
      @(posedge clk);
      if (cycle - begin_cycle > limit)
        fail($sformatf("pass %0d has %0d of 256 result beats after %0d cycles", p - epoch_first, beat_count[p], limit));
    end
  endtask

  task automatic read_counters(output int started, output int done);
    logic [31:0] value;
    reg_read(REG_STARTED, value);
    started = value[15:0];
    reg_read(REG_DONE, value);
    done = value[15:0];
  endtask

  // The block is idle, every pass started has all its beats, and the counters and fault bits agree
  task automatic check_idle(input string what);
    int started;
    int done;
    int tries;
    wait_status_clear((1 << CMD_BUSY) | (1 << COMPUTE_BUSY) | (1 << COMPUTE_RESET) | (1 << STALE), 400, what);
    repeat (64) @(posedge clk);
    for (int p = epoch_first; p < next_to_start; p++)
      if (!aborted[p] && beat_count[p] != 256)
        fail($sformatf("%s: pass %0d has %0d of 256 result beats", what, p - epoch_first, beat_count[p]));
    expect_reg(REG_STATUS, 1 << OVERFLOW, 32'h0, {what, ", STATUS.OVERFLOW"});
    expect_reg(REG_IRQ_STATUS, 1 << OVERFLOW_IRQ, 32'h0, {what, ", IRQ_STATUS.OVERFLOW"});
    expect_reg(REG_STATUS, 32'h1f, 32'h0, what);
    tries = 0;
    read_counters(started, done);
    while ((started != started_model || done != done_model) && tries < 20) begin
      tries++;
      read_counters(started, done);
    end
    if (started != started_model || done != done_model)
      fail($sformatf("%s: PASSES_STARTED %0d and PASSES_DONE %0d, expected %0d and %0d",
                     what, started, done, started_model, done_model));
  endtask

  // Bring-up from power on, both resets low, fabric released first
  task automatic bring_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #0.37;
    hresetn = 1'b1;
    fabric_up = 1'b1;
    @(posedge clk);
    #(0.29 * period_ns);
    rst_n = 1'b1;
    act_enable = 1'b1;
    wt_enable = 1'b1;
    results_on = 1'b1;
    repeat (4) @(posedge hclk);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    wait_status_clear((1 << COMPUTE_RESET) | (1 << STALE), 100, "bring-up");
  endtask

  // Compute reset: every stream restarts at a new pass, and numbering starts again at 0
  task automatic restart_streams();
    for (int p = epoch_first; p < pass_count; p++)
      if (beat_count[p] != 256)
        aborted[p] = 1'b1;
    epoch_first = pass_count;
    next_to_start = pass_count;
    act_pass = pass_count;
    act_next = 8 * chunk_count;
    act_limit = 8 * chunk_count;
    act_pending = 1'b0;
    act_wait = 0;
    wt_next = wt_seq.size();
    wt_pending = 1'b0;
    wt_wait = 0;
  endtask

  // Pulls rst_n low now for the given number of clk cycles and returns at the third rising
  // edge, once the streams have been restarted.
  task automatic compute_reset_now(input int cycles);
    real hold_ns;
    hold_ns = cycles * period_ns + 0.011;
    rst_n = 1'b0;
    fork
      begin
        #(hold_ns);
        rst_n = 1'b1;
      end
    join_none
    repeat (3) @(posedge clk);
    restart_streams();
  endtask

  task automatic compute_reset(input int cycles, input real phase);
    @(posedge clk);
    #(phase * period_ns);
    compute_reset_now(cycles);
  endtask

  // Pulls hresetn low now for the given number of hclk cycles plus clk cycles
  task automatic fabric_reset_now(input int cycles, input int clk_cycles = 0);
    real hold_ns;
    hold_ns = cycles * 2.0 * HCLK_HALF_NS + clk_cycles * period_ns + 0.011;
    hresetn = 1'b0;
    fabric_resets++;
    started_model = 0;
    done_model = 0;
    stale_clear_cycle = 0;
    fork
      begin
        #(hold_ns);
        hresetn = 1'b1;
      end
    join_none
  endtask

  // START written until the block takes it, from the first cycle it can
  task automatic start_pass_asap(input int limit, output int refused);
    logic [31:0] rdata;
    bit error;
    bit lost;
    int p;
    p = next_to_start;
    reg_write(REG_PASS_LEN, pass_len[p]);
    refused = 0;
    error = 1'b1;
    while (error) begin
      ahb_single(1'b1, REG_CTRL, 32'd1, rdata, error, lost);
      if (lost)
        fail("START cut by an unplanned fabric reset");
      if (error)
        refused++;
      if (refused > limit)
        fail($sformatf("START refused %0d times", refused));
    end
    fabric_epoch[p] = fabric_resets;
    started_model++;
    next_to_start++;
  endtask

  // A status read and a START in the first cycle after hresetn rises, with a pass still running
  task automatic first_access_while_stale(input string what);
    bit lost;
    wait (hresetn === 1'b1);
    request(0, 1'b0, REG_STATUS, '0);
    request(1, 1'b1, REG_CTRL, 32'd1);
    ahb_issue(2, lost);
    if (lost || rsp_error[0])
      fail($sformatf("%s: status read in the first cycle after hresetn rose failed", what));
    if (!rsp_rdata[0][STALE])
      fail($sformatf("%s: STATUS 0x%02h in the first cycle after hresetn rose, STALE expected", what, rsp_rdata[0]));
    if (!rsp_error[1])
      fail($sformatf("%s: START taken while a pass from before the fabric reset was running", what));
    $display("%s: first access after hresetn rose had %0d wait states, STATUS 0x%02h", what, rsp_waits[0], rsp_rdata[0]);
  endtask

  // Registers back at their reset values after a fabric reset
  task automatic check_fabric_reset_values(input string what);
    expect_reg(REG_PASS_LEN, 32'hffff_ffff, 32'd1, {what, ", PASS_LEN"});
    expect_reg(REG_IRQ_ENABLE, 32'hffff_ffff, 32'd0, {what, ", IRQ_ENABLE"});
    expect_reg(REG_IRQ_STATUS, 32'hffff_ffff, 32'd0, {what, ", IRQ_STATUS"});
    expect_reg(REG_STARTED, 32'hffff_ffff, 32'd0, {what, ", PASSES_STARTED"});
    expect_reg(REG_DONE, 32'hffff_ffff, 32'd0, {what, ", PASSES_DONE"});
  endtask

  // The range of the counters after a compute reset, found from what had crossed before it
  task automatic rebase_counters(input longint reset_cycle, input string what);
    int started_low;
    int done_low;
    int started;
    int done;
    started_low = started_model;
    for (int p = 0; p < pass_count; p++)
      if (aborted[p] && fabric_epoch[p] == fabric_resets && chunks_taken[p] == 0)
        started_low--;
    done_low = done_model;
    for (int p = 0; p < pass_count; p++)
      if (beat_count[p] == 256 && fabric_epoch[p] == fabric_resets && done_cycle[p] + 64 > reset_cycle)
        done_low--;
    read_counters(started, done);
    if (started < started_low || started > started_model || done < done_low || done > done_model)
      fail($sformatf("%s: PASSES_STARTED %0d and PASSES_DONE %0d, expected %0d to %0d and %0d to %0d",
                     what, started, done, started_low, started_model, done_low, done_model));
    started_model = started;
    done_model = done;
  endtask

  // Passes started before the fabric reset either ran or were dropped in the crossing; the
  // dropped ones are started again.
  task automatic resolve_stale(input string what);
    int first_dropped;
    wait_status_clear((1 << STALE), 20000, {what, ", waiting for STALE to clear"});
    first_dropped = -1;
    for (int p = epoch_first; p < next_to_start; p++) begin
      if (aborted[p] || fabric_epoch[p] == fabric_resets)
        continue;
      if (beat_count[p] == 256) begin
        if (first_dropped >= 0)
          fail($sformatf("%s: pass %0d ran although an earlier one was dropped", what, p - epoch_first));
        if (done_cycle[p] > stale_clear_cycle)
          fail($sformatf("%s: STALE cleared at cycle %0d before pass %0d ended at %0d",
                         what, stale_clear_cycle, p - epoch_first, done_cycle[p]));
      end
      else if (beat_count[p] == 0 && chunks_taken[p] == 0) begin
        if (first_dropped < 0)
          first_dropped = p;
      end
      else
        fail($sformatf("%s: STALE cleared while pass %0d had %0d of 256 beats", what, p - epoch_first, beat_count[p]));
    end
    if (first_dropped >= 0) begin
      $display("%s: %0d start command(s) dropped by the fabric reset", what, next_to_start - first_dropped);
      for (int p = first_dropped; p < next_to_start; p++)
        fabric_epoch[p] = -1;
      next_to_start = first_dropped;
    end
  endtask

  // Applies one of the resets, or both, at their minimum length
  task automatic minimum_reset(input int kind);
    if (kind != 0)
      fabric_reset_now(FABRIC_RESET_MIN_HCLK, FABRIC_RESET_MIN_CLK);
    if (kind != 1)
      compute_reset_now(COMPUTE_RESET_MIN_CLK);
  endtask

  // START for the next pass, with a minimum reset a given number of hclk cycles after its
  // address phase (0 falls in the data phase)
  task automatic start_under_reset(input int kind, input int offset, output longint fell);
    int p;
    logic [31:0] rdata;
    bit error;
    bit lost;
    p = next_to_start;
    reg_write(REG_PASS_LEN, pass_len[p]);
    fabric_epoch[p] = fabric_resets;
    next_to_start++;
    started_model++;
    fork
      ahb_single(1'b1, REG_CTRL, 32'd1, rdata, error, lost);
      begin
        @(negedge hclk);
        @(posedge hclk);
        repeat (offset) @(posedge hclk);
        #0.3;
        fell = cycle;
        minimum_reset(kind);
      end
    join
    if (!lost && error)
      fail("START refused before the reset");
  endtask

  // A minimum reset a given number of hclk cycles after the last result beat of a pass
  task automatic completion_under_reset(input int kind, input int offset, output longint fell);
    int p;
    new_pass(1, 40, p);
    start_pass();
    wait (beat_count[p] == 256);
    repeat (offset) @(posedge hclk);
    #0.3;
    fell = cycle;
    minimum_reset(kind);
  endtask

  // Back to a working block after minimum_reset: a status read in the first cycle after
  // hresetn rises, the dropped or new passes started, and the counters checked.
  task automatic recover(input int kind, input longint fell, input string what);
    int p;
    int refused;
    logic [31:0] status;
    if (kind != 0) begin
      wait (hresetn === 1'b1);
      reg_read(REG_STATUS, status);
      check_fabric_reset_values(what);
      reg_write(REG_IRQ_ENABLE, 32'h2);
      resolve_stale(what);
      while (next_to_start < pass_count)
        start_pass();
    end
    new_pass(1, 40, p);
    if (kind == 1)
      start_pass();
    else
      start_pass_asap(400, refused);
    wait_pass(p);
    if (kind == 0)
      rebase_counters(fell, what);
    else begin
      int started;
      int done;
      repeat (20) @(posedge hclk);
      read_counters(started, done);
      if (started != started_model || done != done_model)
        fail($sformatf("%s: PASSES_STARTED %0d and PASSES_DONE %0d, expected %0d and %0d",
                           what, started, done, started_model, done_model));
    end
  endtask

  // ahb_irq may follow IRQ_STATUS and IRQ_ENABLE through a register
  task automatic expect_irq(input bit value, input string what);
    int waited;
    waited = 0;
    @(negedge hclk);
    while (ahb_irq !== value && waited < 3) begin
      @(negedge hclk);
      waited++;
    end
    if (ahb_irq !== value)
      fail($sformatf("%s: ahb_irq is %b", what, ahb_irq));
  endtask

  task automatic print_summary();
    $display("%s: %0d clk cycles, %0d chunks, %0d weight beats, %0d result beats, %0d passes, %0d transfers while rst_n low",
             test_name, cycle, act_count, wt_count, res_count, passes_completed, reset_transfers);
  endtask

endmodule
