// Input stage on bx_clk. We register the hit pins, count the crossing slots of the orbit and
// write one FIFO entry per slot once the stage has locked onto an orbit marker. Locking waits
// for the first marker at which a mask load from the core is applied, and a marker away from
// slot 0 relocks the count and flags its entry.
module input_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_rst_n,

    input  logic [63:0] hit_map,
    input  logic [11:0] hit_bcn,
    input  logic        hit_orbit,
    input  logic        hit_valid,

    input  logic        load_toggle,
    input  logic [63:0] load_mask,
    output logic        applied_toggle,

    output logic        fifo_write,
    output logic [19:0] fifo_data,
    input  logic        fifo_full
);

    localparam logic [11:0] LAST_SLOT = 12'd3563;

    // Pin registers
    logic [63:0] map_q;
    logic [11:0] bcn_q;
    logic        orbit_q;
    logic        valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_q   <= '0;
            bcn_q   <= '0;
            orbit_q <= 1'b0;
            valid_q <= 1'b0;
        end else begin
            map_q   <= hit_map;
            bcn_q   <= hit_bcn;
            orbit_q <= hit_orbit;
            valid_q <= hit_valid;
        end
    end

    // Mask load, applied at an orbit marker
    logic        load_toggle_sync;
    logic        marker;
    logic        apply;
    logic [63:0] mask;
    logic [63:0] mask_in_use;

    sync_bit #(
        .WIDTH (1)
    ) u_load_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (load_toggle),
        .q     (load_toggle_sync)
    );

    assign marker = valid_q & orbit_q;
    assign apply  = marker & (load_toggle_sync ^ applied_toggle);

    // The transfer register is held while the load is pending, so it is sampled only here
    assign mask_in_use = apply ? load_mask : mask;

    // Slot count and lock
    logic        locked;
    logic [11:0] expected;
    logic [11:0] slot;
    logic        orbit_start;
    logic        relock;
    logic        counted;
    logic        entry_valid;
    logic        lost;
    logic [3:0]  empty;

    assign slot        = marker ? 12'd0 : expected;
    assign orbit_start = (slot == 12'd0);
    assign relock      = locked & marker & (expected != 12'd0);
    assign counted     = valid_q & (bcn_q == slot) & (orbit_q == orbit_start);
    assign entry_valid = locked | apply;

    for (genvar g = 0; g < 4; g++) begin : g_group
        assign empty[g] = ~|(map_q[16*g +: 16] & ~mask_in_use[16*g +: 16]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            expected <= '0;
        else
            expected <= (slot == LAST_SLOT) ? 12'd0 : slot + 12'd1;
    end

    // Lock and mask state belong to the link, so a core reset clears them as well
    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            applied_toggle <= 1'b0;
            mask           <= '0;
            locked         <= 1'b0;
            lost           <= 1'b0;
        end else begin
            if (marker)
                applied_toggle <= load_toggle_sync;
            mask   <= mask_in_use;
            locked <= entry_valid;
            if (entry_valid)
                lost <= fifo_full;
        end
    end

    // FIFO entry
    assign fifo_write = entry_valid & ~fifo_full;
    assign fifo_data  = {lost, relock, slot, orbit_start, counted, empty};

endmodule
