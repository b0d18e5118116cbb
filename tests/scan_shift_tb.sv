// Scan shift through every chain of the stitched lumihist netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 10;
    localparam int MAX_CYCLES = 65536;
    localparam real HALF_PERIOD = 20.0;
    localparam int CORE = 0;
    localparam int BX = 1;
    localparam int SC = 2;
    localparam int ALL = 3;

    // Shift mode, resets released, functional inputs at 0
    logic        core_clk = 1'b0;
    logic        bx_clk = 1'b0;
    logic        sc_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        bx_rst_n = 1'b1;
    logic        sc_rst_n = 1'b1;
    logic [63:0] hit_map = '0;
    logic [11:0] hit_bcn = '0;
    logic        hit_orbit = 1'b0;
    logic        hit_valid = 1'b0;
    logic        res_ready = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        scan_en = 1'b1;
    logic        scan_mode = 1'b1;
    logic [9:0]  scan_in = '0;
    wire  [63:0] res_data;
    wire         res_valid;
    wire         res_last;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire  [9:0]  scan_out;

    lumihist dut (
        .hit_map    (hit_map),
        .hit_bcn    (hit_bcn),
        .hit_orbit  (hit_orbit),
        .hit_valid  (hit_valid),
        .bx_clk     (bx_clk),
        .bx_rst_n   (bx_rst_n),
        .res_data   (res_data),
        .res_valid  (res_valid),
        .res_last   (res_last),
        .res_ready  (res_ready),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .sc_clk     (sc_clk),
        .sc_rst_n   (sc_rst_n),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Chains from the plusargs: +length<i>=<flops> +clock<i>=<clock port>
    int    length [CHAINS];
    int    domain [CHAINS];
    string clock_name [CHAINS];
    bit    applied [CHAINS][MAX_CYCLES];
    int    failed_runs = 0;

    function automatic int domain_of(input string name);
        if (name == "core_clk") return CORE;
        if (name == "bx_clk") return BX;
        if (name == "sc_clk") return SC;
        return -1;
    endfunction

    // One 40 ns shift cycle of one clock with the others stopped, or of all three in phase
    task automatic pulse(input int clock);
        #(HALF_PERIOD);
        if (clock == CORE || clock == ALL) core_clk = 1'b1;
        if (clock == BX || clock == ALL) bx_clk = 1'b1;
        if (clock == SC || clock == ALL) sc_clk = 1'b1;
        #(HALF_PERIOD);
        {core_clk, bx_clk, sc_clk} = '0;
    endtask

    function automatic bit shifts(input int chain, input int clock);
        return clock == ALL || domain[chain] == clock;
    endfunction

    // Zeros flush the chains of the clock, then a marker 1 and a pseudo-random pattern follow.
    // Every bit that leaves must equal the one applied exactly length cycles before.
    task automatic shift_domain(input int clock);
        int longest = 0;
        int flush;
        int pattern;
        int total;
        int first_wrong [CHAINS];
        int marker_at [CHAINS];
        bit expected;
        bit seen;
        string how;
        logic [31:0] lfsr [CHAINS];

        for (int i = 0; i < CHAINS; i++) begin
            if (shifts(i, clock) && length[i] > longest) longest = length[i];
        end
        if (longest == 0) return;

        // The flush covers chains of up to twice their reported length
        flush = 2 * longest + 16;
        pattern = longest + 32;
        total = flush + 1 + pattern + longest + 16;
        if (total > MAX_CYCLES) begin
            $display("SCAN FAIL chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
            failed_runs++;
            return;
        end

        for (int i = 0; i < CHAINS; i++) begin
            first_wrong[i] = -1;
            marker_at[i] = -1;
            lfsr[i] = 32'h1234_5678 ^ (32'h9E37_79B9 * (i + 1));
        end

        for (int k = 0; k < total; k++) begin
            for (int i = 0; i < CHAINS; i++) begin
                if (!shifts(i, clock)) continue;
                seen = scan_out[i];
                if (k >= flush) begin
                    expected = applied[i][k - length[i]];
                    if (seen != expected && first_wrong[i] < 0) first_wrong[i] = k;
                    if (seen && marker_at[i] < 0) marker_at[i] = k - flush;
                end
                if (k < flush) begin
                    applied[i][k] = 1'b0;
                end else if (k == flush) begin
                    applied[i][k] = 1'b1;
                end else if (k <= flush + pattern) begin
                    lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
                    applied[i][k] = lfsr[i][0];
                end else begin
                    applied[i][k] = 1'b0;
                end
                scan_in[i] = applied[i][k];
            end
            pulse(clock);
        end

        how = clock == ALL ? "with all clocks" : "alone";
        for (int i = 0; i < CHAINS; i++) begin
            if (!shifts(i, clock)) continue;
            if (first_wrong[i] < 0) begin
                $display("PASS chain %0d on %s %s: %0d flops, %0d bits out in order", i, clock_name[i], how,
                         length[i], pattern + 1);
            end else begin
                failed_runs++;
                if (marker_at[i] < 0) begin
                    $display("SCAN FAIL chain %0d on %s %s: %0d flops reported, no marker at scan_out[%0d] within %0d cycles",
                             i, clock_name[i], how, length[i], i, total - flush);
                end else begin
                    $display("SCAN FAIL chain %0d on %s %s: %0d flops reported, marker out after %0d cycles, first wrong bit %0d cycles after the flush",
                             i, clock_name[i], how, length[i], marker_at[i], first_wrong[i] - flush);
                end
            end
        end
    endtask

    initial begin
        for (int i = 0; i < CHAINS; i++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) ||
                !$value$plusargs($sformatf("clock%0d=%%s", i), clock_name[i])) begin
                $display("SCAN FAIL no length or clock given for chain %0d", i);
                $finish;
            end
            domain[i] = domain_of(clock_name[i]);
            if (domain[i] < 0 || length[i] < 1) begin
                $display("SCAN FAIL chain %0d: clock %s, length %0d", i, clock_name[i], length[i]);
                $finish;
            end
        end

        shift_domain(CORE);
        shift_domain(BX);
        shift_domain(SC);
        shift_domain(ALL);

        if (failed_runs == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL %0d chain runs of %0d", failed_runs, 2 * CHAINS);
        end
        $finish;
    end

endmodule
