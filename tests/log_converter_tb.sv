// Log converter against the reference model over every count at N = 12 to 15
`timescale 1ns/1ps

module log_converter_tb;

  localparam int FIRST_N = 12;
  localparam int LAST_N = 15;
  localparam int BLOCK = 65536;
  localparam int ENTRIES = (LAST_N - FIRST_N + 1) * BLOCK;
  localparam logic [16:0] UNSET = 17'h1_0000;
  localparam int REPORTED = 10;

  typedef struct {
    int n;
    int count;
    int slot;
    bit group;
  } request_t;

  logic clk = 0;
  logic rst_n = 0;
  logic scan_mode = 0;
  logic in_valid = 0;
  logic [11:0] in_slot = '0;
  logic [15:0] in_count_a = '0;
  logic [15:0] in_count_b = '0;
  logic [3:0] section_log2 = '0;
  logic last_orbit = 0;
  wire mu_valid;
  wire [11:0] mu_slot;
  wire mu_group;
  wire [15:0] mu_value;

  log_converter dut (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode),
    .in_valid(in_valid), .in_slot(in_slot), .in_count_a(in_count_a), .in_count_b(in_count_b),
    .section_log2(section_log2), .last_orbit(last_orbit),
    .mu_valid(mu_valid), .mu_slot(mu_slot), .mu_group(mu_group), .mu_value(mu_value)
  );

  real period;
  int seed;
  string vector_file;
  logic [16:0] expected_mu [ENTRIES];
  request_t queue [$];
  int sent;
  int checked;
  int mismatches;
  int slot_counter;
  bit finished;

  function automatic void fail(input string reason);
    if (finished) return;
    finished = 1;
    $display("BENCH FAIL log_converter: %s (at %0.1f ns)", reason, $realtime);
    $finish;
  endfunction

  function automatic int address(input int n, input int count);
    return (n - FIRST_N) * BLOCK + count;
  endfunction

  // every count that the sweep of section exponent n drives
  function automatic void check_vectors_loaded(input int n);
    for (int count = 0; count <= (1 << n) + 1; count++)
      if (expected_mu[address(n, count)] === UNSET) fail($sformatf("%s holds no mu for N %0d count %0d", vector_file, n, count));
    if (expected_mu[address(n, 16'hFFFF)] === UNSET) fail($sformatf("%s holds no mu for N %0d count 65535", vector_file, n));
  endfunction

  // Gaps between crossings are mostly the minimum of one cycle, the sequencer's full rate.
  function automatic int gap_cycles();
    int draw = $urandom % 100;
    if (draw < 80) return 1;
    if (draw < 95) return 2;
    return 3 + $urandom % 5;
  endfunction

  task automatic send(input int n, input int count_a, input int count_b);
    request_t first, second;
    first.n = n;
    first.count = count_a;
    first.slot = slot_counter;
    first.group = 0;
    second = first;
    second.count = count_b;
    second.group = 1;
    queue.push_back(first);
    queue.push_back(second);
    in_valid = 1;
    in_slot = 12'(slot_counter);
    in_count_a = 16'(count_a);
    in_count_b = 16'(count_b);
    @(negedge clk);
    in_valid = 0;
    in_slot = 12'($urandom);
    in_count_a = 16'($urandom);
    in_count_b = 16'($urandom);
    repeat (gap_cycles()) @(negedge clk);
    sent += 2;
    slot_counter = (slot_counter == 3563) ? 0 : slot_counter + 1;
  endtask

  // Every count goes through both inputs, once paired with its successor and once swapped. The
  // last crossings run after last_orbit falls, as slot 3563 does after the next section starts.
  task automatic sweep(input int n);
    int scale = 1 << n;
    section_log2 = 4'(n);
    last_orbit = 1;
    slot_counter = 0;
    for (int swapped = 0; swapped < 2; swapped++) begin
      for (int count = 0; count <= scale; count += 2) begin
        if (swapped == 1 && count == scale - 4) last_orbit = 0;
        if (swapped == 0) send(n, count, count + 1);
        else send(n, count + 1, count);
      end
      if (swapped == 0) send(n, 16'hFFFF, scale);
      else send(n, scale, 16'hFFFF);
    end
    last_orbit = 0;
    while (queue.size() != 0) @(negedge clk);
    repeat (20) @(negedge clk);
  endtask

  // results are sampled between edges, one a cycle at most
  task automatic monitor();
    request_t request;
    int expected;
    forever begin
      @(negedge clk);
      if (!rst_n) continue;
      if ($isunknown(mu_valid)) fail("mu_valid unknown");
      if (!mu_valid) continue;
      if (queue.size() == 0) fail($sformatf("mu_valid without a count, slot %0d group %0d value 0x%04h", mu_slot, mu_group,
                                            mu_value));
      request = queue.pop_front();
      expected = int'(expected_mu[address(request.n, request.count)][15:0]);
      if (mu_slot !== 12'(request.slot) || mu_group !== request.group || mu_value !== 16'(expected)) begin
        mismatches++;
        if (mismatches <= REPORTED)
          $display("N %0d count %0d slot %0d group %0d: expected mu 0x%04h, got 0x%04h at slot %0d group %0d", request.n,
                   request.count, request.slot, request.group, expected, mu_value, mu_slot, mu_group);
      end
      checked++;
    end
  endtask

  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: not finished after %0.0f us, %0d of %0d results seen", limit_ns / 1000.0, checked, sent));
  endtask

  initial begin
    int first_checked;
    period = 10.0;
    seed = 1;
    vector_file = "tests/cases/log_range_vectors.hex";
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vector_file));
    void'($urandom(seed));
    finished = 0;
    sent = 0;
    checked = 0;
    mismatches = 0;

    foreach (expected_mu[i]) expected_mu[i] = UNSET;
    $readmemh(vector_file, expected_mu);
    for (int n = FIRST_N; n <= LAST_N; n++) check_vectors_loaded(n);

    fork
      forever #(period / 2.0) clk = ~clk;
      monitor();
      watchdog(20_000_000.0);
    join_none

    repeat (5) @(negedge clk);
    rst_n = 1;
    repeat (5) @(negedge clk);

    for (int n = FIRST_N; n <= LAST_N; n++) begin
      first_checked = checked;
      sweep(n);
      $display("N %0d: %0d results for counts 0 to %0d, 2^N + 1 and 65535", n, checked - first_checked, (1 << n));
    end

    // $finish ends the run only after this time step, so the verdict is printed once
    if (checked != sent) fail($sformatf("%0d counts sent, %0d results", sent, checked));
    if (mismatches != 0) fail($sformatf("%0d of %0d results differ from %s", mismatches, checked, vector_file));
    if (!finished) begin
      finished = 1;
      $display("%0d results agree with %s", checked, vector_file);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
