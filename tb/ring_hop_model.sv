// Bench hop of the register ring, placed on either side of the engine's hop
`timescale 1ns/1ps

module ring_hop_model
    import qrd_tb_pkg::*;
(
    input  logic        ring_clk,
    input  logic        reset_n,
    input  logic        in_valid,
    input  logic [47:0] in_data,
    output logic        out_valid,
    output logic [47:0] out_data
);

    logic        valid_q = 1'b0;
    logic [47:0] data_q = '0;
    logic [31:0] registers [0:255];
    int          writes_performed = 0;
    int          reads_performed = 0;
    int          requests_answered = 0;

    initial begin
        for (int i = 0; i < 256; i++)
            registers[i] = 32'hA500_0000 | i;
    end

    assign #(DRIVE_DELAY) out_valid = valid_q;
    assign #(DRIVE_DELAY) out_data = data_q;

    always @(posedge ring_clk) begin
        if (!reset_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= in_valid;
            data_q <= in_data;
            if (in_valid && !in_data[47]) begin
                if (in_data[43:40] == 4'd0) begin
                    requests_answered++;
                    if (in_data[44]) begin
                        registers[in_data[39:32]] = in_data[31:0];
                        writes_performed++;
                        data_q <= {1'b1, 2'd0, in_data[44:0]};
                    end else begin
                        reads_performed++;
                        data_q <= {1'b1, 2'd0, in_data[44:32], registers[in_data[39:32]]};
                    end
                end else begin
                    data_q <= {in_data[47:44], in_data[43:40] - 4'd1, in_data[39:0]};
                end
            end
        end
    end

endmodule
