// Models that read_liberty leaves out, for the scan shift bench

// Scan clock gate: the enable is latched while CLK is low
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule

// SRAM stand-in. In shift only the scan path matters, and A_DOUT reaches only functional D
// inputs, so the read data is held at zero. Any access while shifting is an error.
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [9:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [9:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    assign A_DOUT = '0;

    always @(posedge A_CLK) begin
        if (A_MEN) $display("SCAN FAIL %m enabled (A_MEN = 1) during shift at %0t", $time);
    end

    always @(posedge A_BIST_CLK) begin
        if (A_BIST_MEN) $display("SCAN FAIL %m BIST port enabled during shift at %0t", $time);
    end

endmodule
