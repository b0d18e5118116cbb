// Packs the corrected values of a group pair into result words and requests their writes
module result_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        c_valid,
    input  logic [11:0] c_slot,
    input  logic        c_group,
    input  logic [15:0] c_value,
    output logic        write_valid,
    output logic        write_half,
    output logic [9:0]  write_addr,
    output logic [63:0] write_data,
    output logic        section_done
);

    localparam logic [11:0] LAST_SLOT = 12'd3563;

    // First three fields of the word
    logic [2:0][15:0] fields;
    logic [1:0]       position;

    assign position = {c_slot[0], c_group};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fields <= '0;
        end else if (c_valid && position != 2'd3) begin
            fields[position] <= c_value;
        end
    end

    // Write request
    assign write_valid  = c_valid & (position == 2'd3);
    assign write_half   = c_slot[11];
    assign write_addr   = c_slot[10:1];
    assign write_data   = {c_value, fields};
    assign section_done = write_valid & (c_slot == LAST_SLOT);

endmodule
