// Simulation model of the kit's 256x64 single-port SRAM
`timescale 1ns/1ps

module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] mem [0:255];

    // A write replaces the word, where the kit's model ORs it into the old one.
    // A read in the cycle of a write returns the old word, and a cycle without
    // ce_in leaves rd_out unknown, both as in the kit's model.
    always @(posedge clk) begin
        if (ce_in) begin
            if ($isunknown(we_in) || $isunknown(addr_in)) begin
                for (int i = 0; i < 256; i++)
                    mem[i] <= 'x;
                rd_out <= 'x;
            end else begin
                if (we_in)
                    mem[addr_in] <= wd_in;
                rd_out <= mem[addr_in];
            end
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
