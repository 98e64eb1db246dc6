// Octant folding of a table angle

module octant_fold (
    input  [10:0] angle,
    output [7:0]  table_address,
    output        diagonal,
    output [2:0]  octant
);

    wire [7:0] remainder = angle[7:0];
    wire       odd_octant = angle[8];

    // Mirror the odd octants about their upper boundary
    wire [8:0] mirrored = 9'd256 - {1'b0, remainder};
    wire [8:0] folded = odd_octant ? mirrored : {1'b0, remainder};

    assign octant = angle[10:8];
    assign diagonal = folded[8];
    assign table_address = folded[7:0];

endmodule
