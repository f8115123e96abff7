// Behavioural models of the kit cells that the RTL instantiates outside the clock gate
`timescale 1ns/1ps

module INVx2_ASAP7_75t_L (
    output logic Y,
    input  logic A
);
    assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_L (
    output logic Y,
    input  logic A1,
    input  logic A2,
    input  logic B1,
    input  logic B2
);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule
