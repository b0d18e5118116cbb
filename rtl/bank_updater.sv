// Counter bank of one group pair and one half. Every crossing of this half reads its word one
// edge after the issue, updates its slot's two fields two edges later and writes the word back
// on the next edge, so reads fall on odd and writes on even edges of the sequencer's phase.
// A crossing that follows the previous one onto the same word takes that word from wr_q instead
// of the stale read. In last orbits the fields are written as zero and their counts go out.
module bank_updater #(
    parameter int PAIR      = 0,
    parameter int HALF      = 0,
    parameter int TRANSPORT = 0
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cross_valid,
    input  logic [11:0] cross_slot,
    input  logic        cross_counted,
    input  logic [3:0]  cross_empty,
    input  logic        cross_last,
    input  logic        sweep,
    input  logic [9:0]  sweep_addr,

    output logic        mem_enable,
    output logic        mem_write,
    output logic [9:0]  mem_addr,
    output logic [63:0] mem_wdata,
    input  logic [63:0] mem_rdata,

    output logic        final_valid,
    output logic [11:0] final_slot,
    output logic [15:0] final_count_a,
    output logic [15:0] final_count_b
);

    // Issue register (E0)
    logic       select;
    logic       previous_valid;
    logic       issue_valid;
    logic [9:0] issue_address;
    logic       issue_odd;
    logic [1:0] issue_increment;
    logic       issue_last;
    logic       issue_forward;

    assign select = cross_valid & (cross_slot[11] == 1'(HALF));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid     <= 1'b0;
            issue_address   <= '0;
            issue_odd       <= 1'b0;
            issue_increment <= '0;
            issue_last      <= 1'b0;
            issue_forward   <= 1'b0;
        end else begin
            issue_valid <= select;
            if (select) begin
                issue_address   <= cross_slot[10:1];
                issue_odd       <= cross_slot[0];
                issue_increment <= {cross_counted & cross_empty[2*PAIR+1], cross_counted & cross_empty[2*PAIR]};
                issue_last      <= cross_last;
                issue_forward   <= previous_valid & (cross_slot[10:1] == issue_address);
            end
        end
    end

    // Read address stage
    logic       access_valid;
    logic [9:0] access_address;
    logic       access_odd;
    logic [1:0] access_increment;
    logic       access_last;
    logic       access_forward;
    logic       read_valid;

    if (TRANSPORT != 0) begin : g_transport
        // The transport stage only delays the read, so the read-to-write distance is unchanged
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                access_valid     <= 1'b0;
                access_address   <= '0;
                access_odd       <= 1'b0;
                access_increment <= '0;
                access_last      <= 1'b0;
                access_forward   <= 1'b0;
            end else begin
                access_valid <= issue_valid & ~sweep;
                if (issue_valid) begin
                    access_address   <= issue_address;
                    access_odd       <= issue_odd;
                    access_increment <= issue_increment;
                    access_last      <= issue_last;
                    access_forward   <= issue_forward;
                end
            end
        end

        assign previous_valid = access_valid;
    end else begin : g_direct
        assign access_valid     = issue_valid;
        assign access_address   = issue_address;
        assign access_odd       = issue_odd;
        assign access_increment = issue_increment;
        assign access_last      = issue_last;
        assign access_forward   = issue_forward;

        assign previous_valid = read_valid;
    end

    // Read data stage (E1, E2)
    logic        update_valid;
    logic [9:0]  update_address;
    logic        update_odd;
    logic [1:0]  update_increment;
    logic        update_last;
    logic        update_forward;
    logic [63:0] rd_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid       <= 1'b0;
            update_valid     <= 1'b0;
            update_address   <= '0;
            update_odd       <= 1'b0;
            update_increment <= '0;
            update_last      <= 1'b0;
            update_forward   <= 1'b0;
            rd_q             <= '0;
        end else begin
            read_valid   <= access_valid & ~sweep;
            update_valid <= read_valid & ~sweep;
            if (read_valid) begin
                update_address   <= access_address;
                update_odd       <= access_odd;
                update_increment <= access_increment;
                update_last      <= access_last;
                update_forward   <= access_forward;
            end
            rd_q <= mem_rdata;
        end
    end

    // Field update (E3)
    logic        write_valid;
    logic [9:0]  write_address;
    logic        write_odd;
    logic        write_last;
    logic [63:0] wr_q;
    logic [63:0] written_word;
    logic [63:0] source_word;
    logic [63:0] updated_word;
    logic [3:0]  field_increment;
    logic        keep_even;
    logic        keep_odd;

    assign source_word     = update_forward ? written_word : rd_q;
    assign field_increment = {update_increment & {2{update_odd}}, update_increment & {2{~update_odd}}};

    for (genvar k = 0; k < 4; k++) begin : g_field
        logic [15:0] count;

        assign count = source_word[16*k +: 16];
        assign updated_word[16*k +: 16] = count + 16'(field_increment[k] & ~&count);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid   <= 1'b0;
            write_address <= '0;
            write_odd     <= 1'b0;
            write_last    <= 1'b0;
            wr_q          <= '0;
        end else begin
            write_valid <= update_valid & ~sweep;
            if (update_valid) begin
                write_address <= update_address;
                write_odd     <= update_odd;
                write_last    <= update_last;
                wr_q          <= updated_word;
            end
        end
    end

    // Write back (E4). wr_q keeps the counts for the final outputs, while the SRAM and the
    // forward see the word with the slot's fields cleared in a last orbit and all of it in a sweep.
    assign keep_even    = ~(sweep | (write_last & ~write_odd));
    assign keep_odd     = ~(sweep | (write_last & write_odd));
    assign written_word = wr_q & {{32{keep_odd}}, {32{keep_even}}};

    // SRAM port
    assign mem_enable = sweep | access_valid | write_valid;
    assign mem_write  = sweep | write_valid;
    assign mem_addr   = sweep ? sweep_addr : (write_valid ? write_address : access_address);
    assign mem_wdata  = written_word;

    // Final counts
    assign final_valid   = write_valid & write_last;
    assign final_slot    = {1'(HALF), write_address, write_odd};
    assign final_count_a = write_odd ? wr_q[47:32] : wr_q[15:0];
    assign final_count_b = write_odd ? wr_q[63:48] : wr_q[31:16];

    // Crossings come at most every second edge, so reads and writes alternate on the single port
    assert property (@(posedge clk) !(select && issue_valid));
    assert property (@(posedge clk) !(access_valid && write_valid));

endmodule
