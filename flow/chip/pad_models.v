// the kit's pad models give the pad pin as inout, which a chip input cannot drive in the simulation,
// so the chip's runs use these models of the same cells with the pins directed

module sg13g2_IOPadIn (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss,
    input  wire pad,
    output wire p2c
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss,
    input  wire c2p,
    output wire pad
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss,
    input  wire c2p,
    output wire pad
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut16mA (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss,
    input  wire c2p,
    input  wire c2p_en,
    output wire pad
);
    assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadVdd (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss
);
endmodule

module sg13g2_IOPadVss (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss
);
endmodule

module sg13g2_IOPadIOVdd (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss
);
endmodule

module sg13g2_IOPadIOVss (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss
);
endmodule

module bondpad_70x70 (
    input  wire pad
);
endmodule
