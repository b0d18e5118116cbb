// Zero-counting luminosity histogrammer of one 64-pad quadrant
module lumihist #(
    parameter int TAIL_TERMS = 1
) (
    input  logic [63:0] hit_map,
    input  logic [11:0] hit_bcn,
    input  logic        hit_orbit,
    input  logic        hit_valid,
    input  logic        bx_clk,
    input  logic        bx_rst_n,
    output logic [63:0] res_data,
    output logic        res_valid,
    output logic        res_last,
    input  logic        res_ready,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        sc_clk,
    input  logic        sc_rst_n,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [9:0]  scan_in,
    output logic [9:0]  scan_out
);

    // Scan chains are stitched in the flow
    assign scan_out = '0;

    // Resets
    logic core_reset_n;
    logic bx_reset_n;
    logic sc_reset_n;
    logic link_raw_n;
    logic bx_link_reset_n;
    logic core_link_reset_n;
    logic sc_core_reset_n;

    assign link_raw_n = core_rst_n & bx_rst_n;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_reset_n)
    );

    reset_sync u_bx_reset (
        .clk       (bx_clk),
        .rst_n_in  (bx_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (bx_reset_n)
    );

    reset_sync u_sc_reset (
        .clk       (sc_clk),
        .rst_n_in  (sc_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (sc_reset_n)
    );

    reset_sync u_bx_link_reset (
        .clk       (bx_clk),
        .rst_n_in  (link_raw_n),
        .scan_mode (scan_mode),
        .rst_n_out (bx_link_reset_n)
    );

    reset_sync u_core_link_reset (
        .clk       (core_clk),
        .rst_n_in  (link_raw_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_link_reset_n)
    );

    // Read by the register interface as data, not as a reset
    reset_sync u_sc_core_reset (
        .clk       (sc_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (sc_core_reset_n)
    );

    // Input stage and FIFO (bx to core)
    logic        load_toggle;
    logic [63:0] load_mask;
    logic        applied_toggle;
    logic        fifo_write;
    logic [19:0] fifo_wdata;
    logic        fifo_full;
    logic        fifo_read;
    logic [19:0] fifo_rdata;
    logic        fifo_empty;

    input_stage u_input_stage (
        .clk            (bx_clk),
        .rst_n          (bx_reset_n),
        .link_rst_n     (bx_link_reset_n),
        .hit_map        (hit_map),
        .hit_bcn        (hit_bcn),
        .hit_orbit      (hit_orbit),
        .hit_valid      (hit_valid),
        .load_toggle    (load_toggle),
        .load_mask      (load_mask),
        .applied_toggle (applied_toggle),
        .fifo_write     (fifo_write),
        .fifo_data      (fifo_wdata),
        .fifo_full      (fifo_full)
    );

    async_fifo #(
        .WIDTH (20),
        .DEPTH (8)
    ) u_fifo (
        .wr_clk   (bx_clk),
        .wr_rst_n (bx_link_reset_n),
        .write    (fifo_write),
        .wdata    (fifo_wdata),
        .full     (fifo_full),
        .rd_clk   (core_clk),
        .rd_rst_n (core_link_reset_n),
        .read     (fifo_read),
        .rdata    (fifo_rdata),
        .empty    (fifo_empty)
    );

    // Sequencer
    logic [3:0]  section_log2;
    logic        config_event;
    logic        cross_valid;
    logic [11:0] cross_slot;
    logic        cross_counted;
    logic [3:0]  cross_empty;
    logic        cross_last;
    logic        sweep;
    logic [9:0]  sweep_addr;
    logic        last_orbit_start;
    logic        last_orbit;
    logic [3:0]  conv_section_log2;
    logic [31:0] conv_section;
    logic [1:0]  conv_flags;
    logic [31:0] section_number;
    logic [31:0] crossings;
    logic        counting;
    logic        set_overflow;
    logic        set_bcn_error;
    logic        set_overrun;

    sequencer u_sequencer (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .link_rst_n        (core_link_reset_n),
        .scan_mode         (scan_mode),
        .fifo_empty        (fifo_empty),
        .fifo_rdata        (fifo_rdata),
        .fifo_read         (fifo_read),
        .section_log2      (section_log2),
        .config_event      (config_event),
        .cross_valid       (cross_valid),
        .cross_slot        (cross_slot),
        .cross_counted     (cross_counted),
        .cross_empty       (cross_empty),
        .cross_last        (cross_last),
        .sweep             (sweep),
        .sweep_addr        (sweep_addr),
        .last_orbit_start  (last_orbit_start),
        .last_orbit        (last_orbit),
        .conv_section_log2 (conv_section_log2),
        .conv_section      (conv_section),
        .conv_flags        (conv_flags),
        .section_number    (section_number),
        .crossings         (crossings),
        .counting          (counting),
        .set_overflow      (set_overflow),
        .set_bcn_error     (set_bcn_error)
    );

    // Counter banks, index {pair, half}
    logic [3:0]        cmem_enable;
    logic [3:0]        cmem_write;
    logic [3:0][9:0]   cmem_addr;
    logic [3:0][63:0]  cmem_wdata;
    logic [3:0][63:0]  cmem_rdata;
    logic [3:0]        final_valid;
    logic [3:0][11:0]  final_slot;
    logic [3:0][15:0]  final_count_a;
    logic [3:0][15:0]  final_count_b;

    // Each updater takes a transport stage ahead of its SRAM read. The FIFO head sits by the
    // west pins and the updaters lie along the counter SRAMs' pin edges, up to 1.6 mm away.
    bank_updater #(
        .PAIR      (0),
        .HALF      (0),
        .TRANSPORT (1)
    ) u_update_00 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .cross_valid   (cross_valid),
        .cross_slot    (cross_slot),
        .cross_counted (cross_counted),
        .cross_empty   (cross_empty),
        .cross_last    (cross_last),
        .sweep         (sweep),
        .sweep_addr    (sweep_addr),
        .mem_enable    (cmem_enable[0]),
        .mem_write     (cmem_write[0]),
        .mem_addr      (cmem_addr[0]),
        .mem_wdata     (cmem_wdata[0]),
        .mem_rdata     (cmem_rdata[0]),
        .final_valid   (final_valid[0]),
        .final_slot    (final_slot[0]),
        .final_count_a (final_count_a[0]),
        .final_count_b (final_count_b[0])
    );

    bank_updater #(
        .PAIR      (0),
        .HALF      (1),
        .TRANSPORT (1)
    ) u_update_01 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .cross_valid   (cross_valid),
        .cross_slot    (cross_slot),
        .cross_counted (cross_counted),
        .cross_empty   (cross_empty),
        .cross_last    (cross_last),
        .sweep         (sweep),
        .sweep_addr    (sweep_addr),
        .mem_enable    (cmem_enable[1]),
        .mem_write     (cmem_write[1]),
        .mem_addr      (cmem_addr[1]),
        .mem_wdata     (cmem_wdata[1]),
        .mem_rdata     (cmem_rdata[1]),
        .final_valid   (final_valid[1]),
        .final_slot    (final_slot[1]),
        .final_count_a (final_count_a[1]),
        .final_count_b (final_count_b[1])
    );

    bank_updater #(
        .PAIR      (1),
        .HALF      (0),
        .TRANSPORT (1)
    ) u_update_10 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .cross_valid   (cross_valid),
        .cross_slot    (cross_slot),
        .cross_counted (cross_counted),
        .cross_empty   (cross_empty),
        .cross_last    (cross_last),
        .sweep         (sweep),
        .sweep_addr    (sweep_addr),
        .mem_enable    (cmem_enable[2]),
        .mem_write     (cmem_write[2]),
        .mem_addr      (cmem_addr[2]),
        .mem_wdata     (cmem_wdata[2]),
        .mem_rdata     (cmem_rdata[2]),
        .final_valid   (final_valid[2]),
        .final_slot    (final_slot[2]),
        .final_count_a (final_count_a[2]),
        .final_count_b (final_count_b[2])
    );

    bank_updater #(
        .PAIR      (1),
        .HALF      (1),
        .TRANSPORT (1)
    ) u_update_11 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .cross_valid   (cross_valid),
        .cross_slot    (cross_slot),
        .cross_counted (cross_counted),
        .cross_empty   (cross_empty),
        .cross_last    (cross_last),
        .sweep         (sweep),
        .sweep_addr    (sweep_addr),
        .mem_enable    (cmem_enable[3]),
        .mem_write     (cmem_write[3]),
        .mem_addr      (cmem_addr[3]),
        .mem_wdata     (cmem_wdata[3]),
        .mem_rdata     (cmem_rdata[3]),
        .final_valid   (final_valid[3]),
        .final_slot    (final_slot[3]),
        .final_count_a (final_count_a[3]),
        .final_count_b (final_count_b[3])
    );

    sram_1024x64 u_cmem_00 (
        .clk     (core_clk),
        .enable  (cmem_enable[0]),
        .write   (cmem_write[0]),
        .scan_en (scan_en),
        .addr    (cmem_addr[0]),
        .wdata   (cmem_wdata[0]),
        .rdata   (cmem_rdata[0])
    );

    sram_1024x64 u_cmem_01 (
        .clk     (core_clk),
        .enable  (cmem_enable[1]),
        .write   (cmem_write[1]),
        .scan_en (scan_en),
        .addr    (cmem_addr[1]),
        .wdata   (cmem_wdata[1]),
        .rdata   (cmem_rdata[1])
    );

    sram_1024x64 u_cmem_10 (
        .clk     (core_clk),
        .enable  (cmem_enable[2]),
        .write   (cmem_write[2]),
        .scan_en (scan_en),
        .addr    (cmem_addr[2]),
        .wdata   (cmem_wdata[2]),
        .rdata   (cmem_rdata[2])
    );

    sram_1024x64 u_cmem_11 (
        .clk     (core_clk),
        .enable  (cmem_enable[3]),
        .write   (cmem_write[3]),
        .scan_en (scan_en),
        .addr    (cmem_addr[3]),
        .wdata   (cmem_wdata[3]),
        .rdata   (cmem_rdata[3])
    );

    // Final counts of a pair, the two halves are never valid together
    logic [1:0]       count_valid;
    logic [1:0][11:0] count_slot;
    logic [1:0][15:0] count_a;
    logic [1:0][15:0] count_b;

    for (genvar p = 0; p < 2; p++) begin : g_pair
        assign count_valid[p] = final_valid[2*p] | final_valid[2*p+1];
        assign count_slot[p]  = final_valid[2*p+1] ? final_slot[2*p+1] : final_slot[2*p];
        assign count_a[p]     = final_valid[2*p+1] ? final_count_a[2*p+1] : final_count_a[2*p];
        assign count_b[p]     = final_valid[2*p+1] ? final_count_b[2*p+1] : final_count_b[2*p];
    end

    // Log converters and afterglow units
    logic [3:0][TAIL_TERMS-1:0][15:0] snapshot_decay;
    logic [3:0][TAIL_TERMS-1:0][15:0] snapshot_weight;
    logic [1:0]                       mu_valid;
    logic [1:0][11:0]                 mu_slot;
    logic [1:0]                       mu_group;
    logic [1:0][15:0]                 mu_value;
    logic [1:0]                       c_valid;
    logic [1:0][11:0]                 c_slot;
    logic [1:0]                       c_group;
    logic [1:0][15:0]                 c_value;

    log_converter u_log_0 (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_mode    (scan_mode),
        .in_valid     (count_valid[0]),
        .in_slot      (count_slot[0]),
        .in_count_a   (count_a[0]),
        .in_count_b   (count_b[0]),
        .section_log2 (conv_section_log2),
        .last_orbit   (last_orbit),
        .mu_valid     (mu_valid[0]),
        .mu_slot      (mu_slot[0]),
        .mu_group     (mu_group[0]),
        .mu_value     (mu_value[0])
    );

    log_converter u_log_1 (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_mode    (scan_mode),
        .in_valid     (count_valid[1]),
        .in_slot      (count_slot[1]),
        .in_count_a   (count_a[1]),
        .in_count_b   (count_b[1]),
        .section_log2 (conv_section_log2),
        .last_orbit   (last_orbit),
        .mu_valid     (mu_valid[1]),
        .mu_slot      (mu_slot[1]),
        .mu_group     (mu_group[1]),
        .mu_value     (mu_value[1])
    );

    afterglow_unit #(
        .TAIL_TERMS (TAIL_TERMS)
    ) u_afterglow_0 (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .scan_mode  (scan_mode),
        .mu_valid   (mu_valid[0]),
        .mu_slot    (mu_slot[0]),
        .mu_group   (mu_group[0]),
        .mu_value   (mu_value[0]),
        .decay      (snapshot_decay[1:0]),
        .weight     (snapshot_weight[1:0]),
        .last_orbit (last_orbit),
        .c_valid    (c_valid[0]),
        .c_slot     (c_slot[0]),
        .c_group    (c_group[0]),
        .c_value    (c_value[0])
    );

    afterglow_unit #(
        .TAIL_TERMS (TAIL_TERMS)
    ) u_afterglow_1 (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .scan_mode  (scan_mode),
        .mu_valid   (mu_valid[1]),
        .mu_slot    (mu_slot[1]),
        .mu_group   (mu_group[1]),
        .mu_value   (mu_value[1]),
        .decay      (snapshot_decay[3:2]),
        .weight     (snapshot_weight[3:2]),
        .last_orbit (last_orbit),
        .c_valid    (c_valid[1]),
        .c_slot     (c_slot[1]),
        .c_group    (c_group[1]),
        .c_value    (c_value[1])
    );

    // Result writers, stream reader and result banks, index {pair, half}
    logic [1:0]       write_valid;
    logic [1:0]       write_half;
    logic [1:0][9:0]  write_addr;
    logic [1:0][63:0] write_data;
    logic [1:0]       section_done;
    logic [3:0]       rmem_enable;
    logic [3:0]       rmem_write;
    logic [3:0][9:0]  rmem_addr;
    logic [3:0][63:0] rmem_wdata;
    logic [3:0][63:0] rmem_rdata;
    logic             stream_valid;
    logic [63:0]      stream_data;
    logic             stream_last;
    logic [2:0]       stream_space;

    result_writer u_writer_0 (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .c_valid      (c_valid[0]),
        .c_slot       (c_slot[0]),
        .c_group      (c_group[0]),
        .c_value      (c_value[0]),
        .write_valid  (write_valid[0]),
        .write_half   (write_half[0]),
        .write_addr   (write_addr[0]),
        .write_data   (write_data[0]),
        .section_done (section_done[0])
    );

    result_writer u_writer_1 (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .c_valid      (c_valid[1]),
        .c_slot       (c_slot[1]),
        .c_group      (c_group[1]),
        .c_value      (c_value[1]),
        .write_valid  (write_valid[1]),
        .write_half   (write_half[1]),
        .write_addr   (write_addr[1]),
        .write_data   (write_data[1]),
        .section_done (section_done[1])
    );

    // The stream reader sees the last orbit's start one cycle late. That keeps the FIFO head
    // decode off the paths into the output FIFO across the die, and the first result write of
    // that orbit comes many cycles after it.
    logic last_orbit_started;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            last_orbit_started <= 1'b0;
        else
            last_orbit_started <= last_orbit_start;
    end

    stream_reader u_stream (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_mode         (scan_mode),
        .write_valid       (write_valid),
        .write_half        (write_half),
        .write_addr        (write_addr),
        .write_data        (write_data),
        .section_done      (section_done),
        .conv_section      (conv_section),
        .conv_section_log2 (conv_section_log2),
        .conv_flags        (conv_flags),
        .last_orbit_start  (last_orbit_started),
        .mem_enable        (rmem_enable),
        .mem_write         (rmem_write),
        .mem_addr          (rmem_addr),
        .mem_wdata         (rmem_wdata),
        .mem_rdata         (rmem_rdata),
        .out_valid         (stream_valid),
        .out_data          (stream_data),
        .out_last          (stream_last),
        .out_space         (stream_space),
        .set_overrun       (set_overrun)
    );

    sram_1024x64 u_rmem_00 (
        .clk     (core_clk),
        .enable  (rmem_enable[0]),
        .write   (rmem_write[0]),
        .scan_en (scan_en),
        .addr    (rmem_addr[0]),
        .wdata   (rmem_wdata[0]),
        .rdata   (rmem_rdata[0])
    );

    sram_1024x64 u_rmem_01 (
        .clk     (core_clk),
        .enable  (rmem_enable[1]),
        .write   (rmem_write[1]),
        .scan_en (scan_en),
        .addr    (rmem_addr[1]),
        .wdata   (rmem_wdata[1]),
        .rdata   (rmem_rdata[1])
    );

    sram_1024x64 u_rmem_10 (
        .clk     (core_clk),
        .enable  (rmem_enable[2]),
        .write   (rmem_write[2]),
        .scan_en (scan_en),
        .addr    (rmem_addr[2]),
        .wdata   (rmem_wdata[2]),
        .rdata   (rmem_rdata[2])
    );

    sram_1024x64 u_rmem_11 (
        .clk     (core_clk),
        .enable  (rmem_enable[3]),
        .write   (rmem_write[3]),
        .scan_en (scan_en),
        .addr    (rmem_addr[3]),
        .wdata   (rmem_wdata[3]),
        .rdata   (rmem_rdata[3])
    );

    // Output FIFO at the pins
    output_fifo u_output (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .push      (stream_valid),
        .push_data (stream_data),
        .push_last (stream_last),
        .space     (stream_space),
        .res_data  (res_data),
        .res_valid (res_valid),
        .res_last  (res_last),
        .res_ready (res_ready)
    );

    // Register port
    logic        req_level;
    logic [15:0] req_addr;
    logic        req_write;
    logic [31:0] req_wdata;
    logic        ack_level;
    logic [31:0] core_rdata;

    reg_interface u_reg_interface (
        .clk             (sc_clk),
        .rst_n           (sc_reset_n),
        .core_in_reset_n (sc_core_reset_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .req_level       (req_level),
        .req_addr        (req_addr),
        .req_write       (req_write),
        .req_wdata       (req_wdata),
        .ack_level       (ack_level),
        .core_rdata      (core_rdata)
    );

    register_file #(
        .TAIL_TERMS (TAIL_TERMS)
    ) u_registers (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .link_rst_n       (core_link_reset_n),
        .scan_mode        (scan_mode),
        .req_level        (req_level),
        .req_addr         (req_addr),
        .req_write        (req_write),
        .req_wdata        (req_wdata),
        .ack_level        (ack_level),
        .rdata            (core_rdata),
        .load_toggle      (load_toggle),
        .load_mask        (load_mask),
        .applied_toggle   (applied_toggle),
        .section_log2     (section_log2),
        .last_orbit_start (last_orbit_start),
        .snapshot_decay   (snapshot_decay),
        .snapshot_weight  (snapshot_weight),
        .set_overflow     (set_overflow),
        .set_bcn_error    (set_bcn_error),
        .set_overrun      (set_overrun),
        .config_event     (config_event),
        .counting         (counting),
        .section_number   (section_number),
        .crossings        (crossings)
    );

endmodule
