// Register file, core side of the register port. We serve one request per request level
// in a single cycle and answer through a held read register and an acknowledge level. It
// also keeps the committed mask and hands it to the input stage through a transfer register
// and a toggle pair, and takes the coefficient snapshot for each last orbit.
module register_file #(
    parameter int TAIL_TERMS = 2
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             link_rst_n,
    input  logic                             scan_mode,
    input  logic                             req_level,
    input  logic [15:0]                      req_addr,
    input  logic                             req_write,
    input  logic [31:0]                      req_wdata,
    output logic                             ack_level,
    output logic [31:0]                      rdata,
    output logic                             load_toggle,
    output logic [63:0]                      load_mask,
    input  logic                             applied_toggle,
    output logic [3:0]                       section_log2,
    input  logic                             last_orbit_start,
    output logic [3:0][TAIL_TERMS-1:0][15:0] snapshot_decay,
    output logic [3:0][TAIL_TERMS-1:0][15:0] snapshot_weight,
    input  logic                             set_overflow,
    input  logic                             set_bcn_error,
    input  logic                             set_overrun,
    output logic                             config_event,
    input  logic                             counting,
    input  logic [31:0]                      section_number,
    input  logic [31:0]                      crossings
);

    localparam logic [15:0] CONTROL   = 16'h0000;
    localparam logic [15:0] STATUS    = 16'h0001;
    localparam logic [15:0] SECTION   = 16'h0002;
    localparam logic [15:0] CROSSINGS = 16'h0003;
    localparam logic [15:0] MASK_LO   = 16'h0004;
    localparam logic [15:0] MASK_HI   = 16'h0005;
    localparam logic [11:0] COEF_PAGE = 12'h001;

    // Request level and one-cycle service
    logic req_synced;
    logic serve;
    logic write;

    sync_bit #(.WIDTH(1)) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_level),
        .q     (req_synced)
    );

    assign serve = req_synced & ~ack_level;
    assign write = serve & req_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_level <= 1'b0;
        end else begin
            ack_level <= req_synced;
        end
    end

    // Address decode
    logic                             coef_page;
    logic [3:0][TAIL_TERMS-1:0]       coef_write;

    assign coef_page = (req_addr[15:4] == COEF_PAGE);

    for (genvar g = 0; g < 4; g++) begin : g_decode_group
        for (genvar k = 0; k < TAIL_TERMS; k++) begin : g_decode_term
            assign coef_write[g][k] = write & coef_page & (req_addr[3:0] == 4'(4 * g + k));
        end
    end

    // CONTROL, a zero N is refused
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            section_log2 <= 4'd12;
        end else if (write && req_addr == CONTROL && req_wdata[3:0] != 4'd0) begin
            section_log2 <= req_wdata[3:0];
        end
    end

    // Mask, staged low half and committed mask
    logic        commit;
    logic        stage_clk;
    logic        commit_clk;
    logic [31:0] mask_staged;
    logic [63:0] mask_committed;

    assign commit = write & (req_addr == MASK_HI);

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (write & (req_addr == MASK_LO)),
        .test_enable (scan_mode),
        .gated_clk   (stage_clk)
    );

    clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (commit),
        .test_enable (scan_mode),
        .gated_clk   (commit_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_staged <= '0;
        end else begin
            mask_staged <= req_wdata;
        end
    end

    always_ff @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_committed <= '0;
        end else begin
            mask_committed <= {req_wdata, mask_staged};
        end
    end

    // Mask load toward the input stage, restarted by every link reset
    logic applied_synced;
    logic applied_seen;
    logic load_queued;
    logic load_pending;
    logic load_issue;
    logic commit_queued;
    logic commit_in_flight;
    logic transfer_clk;

    sync_bit #(.WIDTH(1)) u_applied_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (applied_toggle),
        .q     (applied_synced)
    );

    assign load_pending = load_toggle ^ applied_synced;
    assign load_issue   = load_queued & ~load_pending;
    // The reload after a link reset is not a configuration change, so only a load that
    // carries a commit flags the section when it is applied
    assign config_event = commit | ((applied_synced ^ applied_seen) & commit_in_flight);

    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            load_toggle      <= 1'b0;
            load_queued      <= 1'b1;
            applied_seen     <= 1'b0;
            commit_queued    <= 1'b0;
            commit_in_flight <= 1'b0;
        end else begin
            load_toggle      <= load_toggle ^ load_issue;
            load_queued      <= commit | (load_queued & ~load_issue);
            applied_seen     <= applied_synced;
            commit_queued    <= commit | (commit_queued & ~load_issue);
            commit_in_flight <= load_issue ? commit_queued : commit_in_flight;
        end
    end

    clock_gate u_transfer_gate (
        .clk         (clk),
        .enable      (load_issue),
        .test_enable (scan_mode),
        .gated_clk   (transfer_clk)
    );

    always_ff @(posedge transfer_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            load_mask <= '0;
        end else begin
            load_mask <= mask_committed;
        end
    end

    // Coefficients, one clock gate per register
    logic [3:0][TAIL_TERMS-1:0][31:0] coef;
    logic                             snapshot_clk;

    for (genvar g = 0; g < 4; g++) begin : g_coef_group
        for (genvar k = 0; k < TAIL_TERMS; k++) begin : g_coef_term
            logic        coef_clk;
            logic [31:0] value;

            clock_gate u_coef_gate (
                .clk         (clk),
                .enable      (coef_write[g][k]),
                .test_enable (scan_mode),
                .gated_clk   (coef_clk)
            );

            always_ff @(posedge coef_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= '0;
                end else begin
                    value <= req_wdata;
                end
            end

            assign coef[g][k] = value;
        end
    end

    // Snapshot for the conversion of the last orbit
    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (last_orbit_start),
        .test_enable (scan_mode),
        .gated_clk   (snapshot_clk)
    );

    for (genvar g = 0; g < 4; g++) begin : g_snapshot_group
        for (genvar k = 0; k < TAIL_TERMS; k++) begin : g_snapshot_term
            always_ff @(posedge snapshot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    snapshot_decay[g][k]  <= '0;
                    snapshot_weight[g][k] <= '0;
                end else begin
                    snapshot_decay[g][k]  <= coef[g][k][15:0];
                    snapshot_weight[g][k] <= coef[g][k][31:16];
                end
            end
        end
    end

    // STATUS sticky bits, a set wins over a clear in the same cycle
    logic [3:0] sticky;
    logic [3:0] sticky_set;
    logic [3:0] sticky_clear;

    assign sticky_set   = {config_event & counting, set_overrun, set_bcn_error, set_overflow};
    assign sticky_clear = (write && req_addr == STATUS) ? req_wdata[3:0] : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= '0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | sticky_set;
        end
    end

    // Read data, zero for writes and unmapped addresses
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        if (coef_page) begin
            for (int g = 0; g < 4; g++) begin
                for (int k = 0; k < TAIL_TERMS; k++) begin
                    if (req_addr[3:0] == 4'(4 * g + k)) begin
                        read_value = coef[g][k];
                    end
                end
            end
        end else begin
            case (req_addr)
                CONTROL:   read_value = {28'd0, section_log2};
                STATUS:    read_value = {26'd0, counting, load_queued | load_pending, sticky};
                SECTION:   read_value = section_number;
                CROSSINGS: read_value = crossings;
                MASK_LO:   read_value = mask_committed[31:0];
                MASK_HI:   read_value = mask_committed[63:32];
                default:   read_value = '0;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else if (serve) begin
            rdata <= req_write ? 32'd0 : read_value;
        end
    end

endmodule
