// Bond pad of the pad ring: metal only, so no logic
module bondpad_70x70 (pad);
    inout pad;
endmodule
