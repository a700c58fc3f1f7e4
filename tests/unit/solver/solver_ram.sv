// Plain-write 128x64 single-port RAM for the solver unit bench
module solver_ram (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [6:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] mem [128];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end else begin
                rd_out <= mem[addr_in];
            end
        end
    end

endmodule
