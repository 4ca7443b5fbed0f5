// Buffer and inverter models for simulation

module BUFx2_ASAP7_75t_R (
    input  logic A,
    output logic Y
);

    assign Y = A;

endmodule

module INVx1_ASAP7_75t_R (
    input  logic A,
    output logic Y
);

    assign Y = ~A;

endmodule
