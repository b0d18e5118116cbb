// Register port, sc side. We take a request into payload flops, pass a request level to the
// core and raise reg_ack once the synchronized acknowledge comes back. reg_ack falls after
// reg_req falls, and a new request leaves only when both levels are low again.
module reg_interface (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_in_reset_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        req_level,
    output logic [15:0] req_addr,
    output logic        req_write,
    output logic [31:0] req_wdata,
    input  logic        ack_level,
    input  logic [31:0] core_rdata
);

    logic ack_synced;
    logic launch;
    logic served;

    sync_bit #(.WIDTH(1)) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack_level),
        .q     (ack_synced)
    );

    assign launch = reg_req & ~reg_ack & ~req_level & ~ack_synced;
    assign served = req_level & ack_synced & core_in_reset_n;

    // Payload without reset, so a request that has left stays whole through an sc reset
    always_ff @(posedge clk) begin
        if (launch) begin
            req_addr  <= reg_addr;
            req_write <= reg_write;
            req_wdata <= reg_wdata;
        end
    end

    // Handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_level <= 1'b0;
            reg_ack   <= 1'b0;
            reg_rdata <= '0;
        end else begin
            if (launch) begin
                req_level <= 1'b1;
            end else if (served) begin
                req_level <= 1'b0;
            end

            if (served) begin
                reg_ack   <= 1'b1;
                reg_rdata <= core_rdata;
            end else if (!reg_req) begin
                reg_ack <= 1'b0;
            end
        end
    end

    assert property (@(posedge clk) !(launch && served));

endmodule
