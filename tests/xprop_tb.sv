// Four-state run of lumihist from unknown flops through reset, idle and register reads
`timescale 1ns / 1ps

module xprop_tb;

    localparam real CORE_HALF = 5.0;
    localparam real BX_HALF = 12.475;
    localparam real SC_HALF = 25.0;
    localparam real CORE_RESET_NS = 100.0;
    localparam real BX_RESET_NS = 100.0;
    localparam real SC_RESET_NS = 200.0;
    localparam real IDLE_NS = 12000.0;
    localparam real TAIL_NS = 1000.0;
    localparam real ACK_TIMEOUT_NS = 2000.0;

    // Reset release plus three cycles of the slowest synchronizer, the sc side
    localparam real CHECK_FROM_NS = SC_RESET_NS + 6.0 * SC_HALF;

    logic        core_clk = 1'b0;
    logic        bx_clk = 1'b0;
    logic        sc_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        bx_rst_n = 1'b0;
    logic        sc_rst_n = 1'b0;
    logic [63:0] hit_map = '0;
    logic [11:0] hit_bcn = '0;
    logic        hit_orbit = 1'b0;
    logic        hit_valid = 1'b0;
    logic        res_ready = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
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

    // Clocks and resets
    always #(CORE_HALF) core_clk = ~core_clk;
    always #(BX_HALF) bx_clk = ~bx_clk;
    always #(SC_HALF) sc_clk = ~sc_clk;

    initial #(CORE_RESET_NS) core_rst_n = 1'b1;
    initial #(BX_RESET_NS) bx_rst_n = 1'b1;
    initial #(SC_RESET_NS) sc_rst_n = 1'b1;

    // No reader for the first half of the idle time, so a flop that holds its own value keeps an X
    initial #(IDLE_NS / 2.0) res_ready = 1'b1;

    // Unknown control outputs
    int  failures = 0;
    bit  checking = 1'b0;

    initial #(CHECK_FROM_NS) checking = 1'b1;

    task automatic flag(input string what);
        failures++;
        if (failures <= 5) $display("XPROP FAIL %s at %0.3f ns", what, $realtime);
    endtask

    always @(negedge core_clk) begin
        if (checking && $isunknown(res_valid)) flag($sformatf("res_valid is %b", res_valid));
        if (checking && $isunknown(res_last)) flag($sformatf("res_last is %b", res_last));
    end

    always @(negedge sc_clk) begin
        if (checking && $isunknown(reg_ack)) flag($sformatf("reg_ack is %b", reg_ack));
    end

    // A glitch to X between the samples counts as well
    always @(res_valid or res_last or reg_ack) begin
        if (checking && $isunknown({res_valid, res_last, reg_ack}))
            flag($sformatf("change to res_valid %b, res_last %b, reg_ack %b", res_valid, res_last, reg_ack));
    end

    // Register read with the four-phase handshake
    task automatic read_register(input logic [15:0] address);
        real started;
        @(negedge sc_clk);
        reg_addr = address;
        reg_write = 1'b0;
        reg_req = 1'b1;
        started = $realtime;
        while (reg_ack !== 1'b1 && $realtime - started < ACK_TIMEOUT_NS) @(negedge sc_clk);
        if (reg_ack !== 1'b1) begin
            flag($sformatf("no acknowledge of the read of 0x%04h", address));
        end else begin
            if ($isunknown(reg_rdata)) flag($sformatf("read of 0x%04h returns %h", address, reg_rdata));
            $display("read 0x%04h = 0x%08h at %0.3f ns", address, reg_rdata, $realtime);
        end
        reg_req = 1'b0;
        started = $realtime;
        while (reg_ack !== 1'b0 && $realtime - started < ACK_TIMEOUT_NS) @(negedge sc_clk);
        if (reg_ack !== 1'b0) flag($sformatf("reg_ack stays high after the read of 0x%04h", address));
    endtask

    initial begin
        #(IDLE_NS);
        read_register(16'h0000);
        read_register(16'h0001);
        read_register(16'h0003);
        #(TAIL_NS);
        $display("checked from %0.1f ns to %0.1f ns", CHECK_FROM_NS, $realtime);
        if (failures == 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL %0d unknown samples or handshake faults", failures);
        end
        $finish;
    end

endmodule
