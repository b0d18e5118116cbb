// Bx and core resets swept across clock edges on the gate-level netlist of lumihist
`timescale 1ns / 1ps

module reset_skew_tb;
    import reset_skew_trees::*;

    localparam logic [15:0] CONTROL   = 16'h0000;
    localparam logic [15:0] STATUS    = 16'h0001;
    localparam logic [15:0] CROSSINGS = 16'h0003;
    localparam logic [15:0] MASK_HI   = 16'h0005;

    localparam int BCN_ERROR      = 1;
    localparam int CONFIG_CHANGED = 3;
    localparam int MASK_PENDING   = 4;
    localparam int COUNTING       = 5;

    localparam int  SLOTS = 3564;
    localparam real CORE_PERIOD = 10.0;
    localparam real BX_PERIOD = 24.952;
    localparam real SC_PERIOD = 50.0;
    localparam real RESET_NS = 150.0;
    localparam real SC_RESET_NS = 250.0;
    localparam real ACK_TIMEOUT_NS = 5000.0;
    // 1024 sweep cycles after the link reset and a margin
    localparam real SWEEP_NS = 11000.0;
    localparam real SECTION_TIMEOUT_NS = 250000.0;
    localparam real STREAM_TIMEOUT_NS = 300000.0;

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
    logic        res_ready = 1'b1;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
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
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (10'd0),
        .scan_out   (scan_out)
    );

    // Clocks
    // Core edges fall at 5 + 10k ns and sc edges 2 ns after a core edge, so the register port
    // sees the same phases in every trial. The bx clock drifts against both.
    realtime core_edge = 0.0;
    realtime sc_edge = 0.0;

    initial begin
        #5.0;
        forever begin
            core_clk = 1'b1;
            core_edge = $realtime;
            #(CORE_PERIOD / 2.0) core_clk = 1'b0;
            #(CORE_PERIOD / 2.0);
        end
    end

    initial begin
        #3.1;
        forever begin
            bx_clk = 1'b1;
            #(BX_PERIOD / 2.0) bx_clk = 1'b0;
            #(BX_PERIOD / 2.0);
        end
    end

    initial begin
        #27.0;
        forever begin
            sc_clk = 1'b1;
            sc_edge = $realtime;
            #(SC_PERIOD / 2.0) sc_clk = 1'b0;
            #(SC_PERIOD / 2.0);
        end
    end

    // Hit stream, every slot valid and counted once the orbit runs
    bit orbit_on = 1'b0;
    int slot = 0;

    always @(posedge bx_clk) begin
        #1.0;
        if (orbit_on) begin
            hit_valid = 1'b1;
            hit_orbit = (slot == 0);
            hit_bcn   = 12'(slot);
            hit_map   = {4{16'(slot * 40503) & 16'h1111}};
            slot      = (slot == SLOTS - 1) ? 0 : slot + 1;
        end else begin
            hit_valid = 1'b0;
            hit_orbit = 1'b0;
            slot      = 0;
        end
    end

    task automatic start_orbit();
        @(posedge bx_clk);
        #2.0 orbit_on = 1'b1;
    endtask

    // Results, headers kept in order
    logic [63:0] headers [$];
    bit          in_stream = 1'b0;

    always @(posedge core_clk) begin
        if (res_valid === 1'b1 && res_ready) begin
            if (!in_stream)
                headers.push_back(res_data);
            in_stream = (res_last !== 1'b1);
        end
        if (core_rst_n === 1'b0)
            in_stream = 1'b0;
    end

    // CROSSINGS as the core counts it. A pop adds one at a core edge, so any other step is a mix
    // of two counts. The last step also gives the phase of the pops.
    bit          crossings_watched = 1'b0;
    logic [31:0] crossings_seen;
    realtime     pop_edge = 0.0;
    int          split_steps = 0;
    logic [31:0] split_from;

    always @(posedge core_clk) begin
        #1.0;
        if (crossings_watched && dut.crossings !== crossings_seen) begin
            if (dut.crossings === crossings_seen + 32'd1) begin
                pop_edge = core_edge;
            end else begin
                split_steps++;
                split_from = crossings_seen;
            end
        end
        crossings_seen = dut.crossings;
    end

    // Failures
    int    failures = 0;
    string verdicts [$];

    function automatic string lead_text(input int lead_ps);
        if (lead_ps < 0)
            return $sformatf("%0d ps after", -lead_ps);
        return $sformatf("%0d ps before", lead_ps);
    endfunction

    task automatic fail(input string what);
        failures++;
        $display("FAIL %s", what);
    endtask

    // Register port, four-phase handshake. Inputs change 1 ns after an sc edge.
    int acks_in_request = 0;
    bit handshake_checked = 1'b0;

    always @(posedge reg_req) acks_in_request = 0;

    always @(posedge reg_ack) begin
        if (handshake_checked && reg_req !== 1'b1)
            fail($sformatf("reg_ack rose without a request at %0.3f ns", $realtime));
        acks_in_request++;
        if (handshake_checked && acks_in_request > 1)
            fail($sformatf("reg_ack rose twice for one request at %0.3f ns", $realtime));
    end

    task automatic raise_request(input bit write, input logic [15:0] address, input logic [31:0] data);
        @(posedge sc_clk);
        #1.0;
        reg_addr  = address;
        reg_write = write;
        reg_wdata = data;
        reg_req   = 1'b1;
    endtask

    task automatic finish_request(input string what, output logic [31:0] rdata, output bit acked);
        realtime started = $realtime;
        while (reg_ack !== 1'b1 && $realtime - started < ACK_TIMEOUT_NS)
            @(posedge sc_clk) #1.0;
        acked = (reg_ack === 1'b1);
        rdata = reg_rdata;
        if (!acked)
            fail($sformatf("no reg_ack for the %s within %0.0f ns", what, ACK_TIMEOUT_NS));
        reg_req = 1'b0;
        started = $realtime;
        while (reg_ack !== 1'b0 && $realtime - started < ACK_TIMEOUT_NS)
            @(posedge sc_clk) #1.0;
        if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack stays high after the %s", what));
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] value);
        bit acked;
        raise_request(1'b0, address, 32'd0);
        finish_request($sformatf("read of 0x%04h", address), value, acked);
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] value, output logic [31:0] ack_data);
        bit acked;
        raise_request(1'b1, address, value);
        finish_request($sformatf("write of 0x%04h", address), ack_data, acked);
    endtask

    task automatic write_register_checked(input logic [15:0] address, input logic [31:0] value);
        logic [31:0] ack_data;
        write_register(address, value, ack_data);
        if (ack_data !== 32'd0)
            fail($sformatf("write of 0x%08h to 0x%04h acknowledged with read data 0x%08h", value, address,
                           ack_data));
    endtask

    task automatic power_on();
        #1.0;
        core_rst_n = 1'b0;
        bx_rst_n   = 1'b0;
        sc_rst_n   = 1'b0;
        #(SC_RESET_NS);
        core_rst_n = 1'b1;
        bx_rst_n   = 1'b1;
        sc_rst_n   = 1'b1;
        #1000.0;
        handshake_checked = 1'b1;
    endtask

    // Link case
    // Every trial counts a section, commits a mask while it is counted and asserts bx_rst_n a
    // lead before a core edge. The reset must leave STATUS.BCN_ERROR clear and CROSSINGS whole,
    // and the first section after it must carry CONFIG_CHANGED.
    int lead_first_ps = 10;
    int lead_step_ps = 10;
    int trials = 50;
    int header_lead_ps = -1;
    int bcn_errors = 0;
    int lost_flags = 0;
    int lost_headers = 0;
    int split_counts = 0;
    int void_trials = 0;

    task automatic wait_counting(input string after, input bit flagged);
        logic [31:0] status;
        realtime     started = $realtime;
        do begin
            read_register(STATUS, status);
        end while (!status[COUNTING] && $realtime - started < SECTION_TIMEOUT_NS);
        if (!status[COUNTING]) begin
            fail($sformatf("no section started within %0.0f us %s", SECTION_TIMEOUT_NS / 1000.0, after));
            return;
        end
        if (flagged && !status[CONFIG_CHANGED]) begin
            lost_flags++;
            fail($sformatf("first section %s has CONFIG_CHANGED 0 (STATUS 0x%08h)", after, status));
        end
    endtask

    task automatic link_trial(input int index, input int lead_ps, input bit last);
        logic [31:0] status;
        logic [31:0] crossings_read;
        int          steps;
        realtime     edge_time;
        realtime     released;
        string       trial;

        trial = $sformatf("trial %0d, bx_rst_n %s a core edge", index, lead_text(lead_ps));

        // Commit waiting in a counted section
        write_register_checked(STATUS, 32'h0000_000f);
        write_register_checked(MASK_HI, 32'(index));
        read_register(STATUS, status);
        if (!status[COUNTING] || !status[MASK_PENDING]) begin
            void_trials++;
            fail($sformatf("%s: no commit waiting in a counted section (STATUS 0x%08h)", trial, status));
        end

        // Bx reset before an edge of the pop phase, at least 200 ns ahead
        edge_time = pop_edge + 2.0 * CORE_PERIOD * $ceil(($realtime + 200.0 - pop_edge) / (2.0 * CORE_PERIOD));
        #(edge_time - lead_ps / 1000.0 - $realtime);
        steps = split_steps;
        bx_rst_n = 1'b0;
        orbit_on = 1'b0;
        #(RESET_NS);
        bx_rst_n = 1'b1;
        released = $realtime;

        read_register(STATUS, status);
        if (status[BCN_ERROR]) begin
            bcn_errors++;
            fail($sformatf("%s: STATUS.BCN_ERROR set by the reset (STATUS 0x%08h)", trial, status));
        end
        read_register(CROSSINGS, crossings_read);
        if (split_steps != steps) begin
            split_counts++;
            fail($sformatf("%s: CROSSINGS reads 0x%08h, a mix of 0x%08h and 0x%08h", trial, crossings_read,
                           split_from, split_from + 32'd1));
        end else if (crossings_read !== dut.crossings) begin
            split_counts++;
            fail($sformatf("%s: CROSSINGS reads 0x%08h while the counter holds 0x%08h", trial, crossings_read,
                           dut.crossings));
        end
        write_register_checked(STATUS, 32'h0000_000f);

        // Next section, which must be flagged by the commit
        #(released + SWEEP_NS - $realtime);
        start_orbit();
        wait_counting($sformatf("after %s", trial), 1'b1);
        if (last)
            check_header(trial);
    endtask

    task automatic check_header(input string trial);
        realtime     started = $realtime;
        int          streams = headers.size();
        logic [63:0] header;
        while (headers.size() == streams && $realtime - started < STREAM_TIMEOUT_NS)
            @(posedge sc_clk);
        if (headers.size() == streams) begin
            fail($sformatf("no stream within %0.0f us after %s", STREAM_TIMEOUT_NS / 1000.0, trial));
            return;
        end
        header = headers[headers.size() - 1];
        if (!header[37]) begin
            lost_headers++;
            fail($sformatf("header 0x%016h of the first section after %s has CONFIG_CHANGED 0", header, trial));
        end else begin
            $display("header 0x%016h of the first section after %s has CONFIG_CHANGED 1", header, trial);
        end
    endtask

    task automatic run_link();
        int total;
        // Sections of two orbits, so the header of the last one follows soon
        write_register_checked(CONTROL, 32'd1);
        crossings_watched = 1'b1;
        #(SWEEP_NS);
        start_orbit();
        wait_counting("after power-on", 1'b0);
        total = trials + (header_lead_ps >= 0);
        for (int i = 0; i < total; i++) begin
            if (i < trials)
                link_trial(i, lead_first_ps + i * lead_step_ps, 1'b0);
            else
                link_trial(i, header_lead_ps, 1'b1);
        end
        $display("bx_rst_n from %s to %s a core edge, %0d trials", lead_text(lead_first_ps),
                 lead_text(lead_first_ps + (trials - 1) * lead_step_ps), total);
        verdicts.push_back($sformatf("STATUS.BCN_ERROR set by a bx reset in %0d of %0d trials", bcn_errors, total));
        verdicts.push_back($sformatf("CONFIG_CHANGED lost by a bx reset in %0d of %0d trials", lost_flags, total));
        verdicts.push_back($sformatf("CROSSINGS read as a mix of two counts in %0d of %0d trials", split_counts,
                                     total));
        if (header_lead_ps >= 0)
            verdicts.push_back($sformatf("CONFIG_CHANGED lost in the header after the last trial: %0d of 1",
                                         lost_headers));
        if (void_trials > 0)
            verdicts.push_back($sformatf("no commit waiting in %0d of %0d trials", void_trials, total));
    endtask

    // Register case
    // A read of CONTROL is acknowledged a fixed number of sc cycles after its request, since the
    // core and sc clocks keep one phase. Every trial asserts core_rst_n a lead before that edge and
    // follows the read with a write of N = 5 at once.
    int stale_reads = 0;
    int foreign_acks = 0;
    int lost_writes = 0;

    task automatic register_trial(input int index, input int lead_ps, input realtime ack_delay);
        logic [31:0] value;
        logic [31:0] ack_data;
        bit          acked;
        realtime     reset_time;
        string       trial;

        trial = $sformatf("trial %0d, core_rst_n %s the read's acknowledge", index, lead_text(lead_ps));

        write_register_checked(CONTROL, 32'd7);
        raise_request(1'b0, CONTROL, 32'd0);
        reset_time = sc_edge + ack_delay - lead_ps / 1000.0;
        fork
            begin
                #(reset_time - $realtime);
                core_rst_n = 1'b0;
                #(RESET_NS);
                core_rst_n = 1'b1;
            end
        join_none
        finish_request("read of CONTROL", value, acked);
        if (acked && value !== 32'd7 && value !== 32'd12) begin
            stale_reads++;
            fail($sformatf("%s: CONTROL read as 0x%08h, not 0x00000007 before the reset or 0x0000000c after",
                           trial, value));
        end

        write_register(CONTROL, 32'd5, ack_data);
        if (ack_data !== 32'd0) begin
            foreign_acks++;
            fail($sformatf("%s: write of N = 5 acknowledged with read data 0x%08h", trial, ack_data));
        end
        read_register(CONTROL, value);
        if (value !== 32'd5) begin
            lost_writes++;
            fail($sformatf("%s: CONTROL reads 0x%08h after the write of N = 5", trial, value));
        end
        #(1000.0);
    endtask

    task automatic run_register();
        logic [31:0] value;
        bit          acked;
        realtime     requested;
        realtime     ack_delay;

        write_register_checked(CONTROL, 32'd7);
        raise_request(1'b0, CONTROL, 32'd0);
        requested = sc_edge;
        while (reg_ack !== 1'b1 && $realtime - requested < ACK_TIMEOUT_NS)
            @(posedge sc_clk) #1.0;
        ack_delay = sc_edge - requested;
        finish_request("read of CONTROL", value, acked);
        if (!acked || value !== 32'd7) begin
            fail($sformatf("the read of CONTROL without a reset returned 0x%08h", value));
            return;
        end
        $display("read of CONTROL acknowledged %0d sc cycles after its request", $rtoi(ack_delay / SC_PERIOD));

        for (int i = 0; i < trials; i++)
            register_trial(i, lead_first_ps + i * lead_step_ps, ack_delay);
        $display("core_rst_n from %s to %s the sc edge of the acknowledge, %0d trials", lead_text(lead_first_ps),
                 lead_text(lead_first_ps + (trials - 1) * lead_step_ps), trials);
        verdicts.push_back($sformatf("read of CONTROL with a stale value in %0d of %0d trials", stale_reads, trials));
        verdicts.push_back($sformatf("write of N = 5 acknowledged with read data in %0d of %0d trials",
                                     foreign_acks, trials));
        verdicts.push_back($sformatf("write of N = 5 lost in %0d of %0d trials", lost_writes, trials));
    endtask

    // A tree delay that reaches no reset_sync flop would leave its case untested
    task automatic show_trees();
        string domain;
        void'(parse());
        for (int i = 0; i < 3; i++) begin
            domain = (i == 0) ? "core" : (i == 1) ? "bx" : "sc";
            $display("reset tree delay %0.0f ps behind the %0d reset_sync flops of the %s domain",
                     1000.0 * tree_ns[i], flops[i], domain);
            if (tree_ns[i] > 0.0 && flops[i] == 0)
                fail($sformatf("no reset_sync flop in the %s domain takes its tree delay", domain));
        end
    endtask

    // Plusargs: +case=link or +case=register, +lead_first=<ps>, +lead_step=<ps>, +trials=<n>, +header_lead=<ps>
    initial begin
        string which;
        void'($value$plusargs("case=%s", which));
        void'($value$plusargs("lead_first=%d", lead_first_ps));
        void'($value$plusargs("lead_step=%d", lead_step_ps));
        void'($value$plusargs("trials=%d", trials));
        void'($value$plusargs("header_lead=%d", header_lead_ps));

        power_on();
        show_trees();
        if (which == "link") begin
            run_link();
        end else if (which == "register") begin
            run_register();
        end else begin
            fail($sformatf("unknown case '%s', +case=link or +case=register", which));
        end

        $display("simulated %0.1f us", $realtime / 1000.0);
        foreach (verdicts[i])
            $display("%s", verdicts[i]);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failed checks", failures);
        $finish;
    end

endmodule
