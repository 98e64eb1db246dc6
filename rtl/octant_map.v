// Octant mapping of a table entry

module octant_map (
    input  [2:0]         octant,
    input                diagonal,
    input  [31:0]        table_word,
    output signed [15:0] cosine,
    output signed [15:0] sine
);

    // Use cos(pi/4) for the entry one past the end of the table
    localparam signed [15:0] DIAGONAL_VALUE = 16'sd23170;

    wire signed [15:0] first_cosine = diagonal ? DIAGONAL_VALUE : table_word[15:0];
    wire signed [15:0] first_sine = diagonal ? DIAGONAL_VALUE : table_word[31:16];

    reg signed [15:0] cosine_value;
    reg signed [15:0] sine_value;

    always @(*) begin
        case (octant)
            3'd0: begin
                cosine_value = first_cosine;
                sine_value = first_sine;
            end
            3'd1: begin
                cosine_value = first_sine;
                sine_value = first_cosine;
            end
            3'd2: begin
                cosine_value = -first_sine;
                sine_value = first_cosine;
            end
            3'd3: begin
                cosine_value = -first_cosine;
                sine_value = first_sine;
            end
            3'd4: begin
                cosine_value = -first_cosine;
                sine_value = -first_sine;
            end
            3'd5: begin
                cosine_value = -first_sine;
                sine_value = -first_cosine;
            end
            3'd6: begin
                cosine_value = first_sine;
                sine_value = -first_cosine;
            end
            default: begin
                cosine_value = first_cosine;
                sine_value = -first_sine;
            end
        endcase
    end

    assign cosine = cosine_value;
    assign sine = sine_value;

endmodule
