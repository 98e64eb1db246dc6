// Power and log pipeline

module magnitude_log (
    input                clock,
    input  signed [15:0] real_part,
    input  signed [15:0] imaginary_part,
    output        [15:0] log_value,
    output        [15:0] intensity_value
);

    reg signed [15:0] real_stage;
    reg signed [15:0] imaginary_stage;
    reg        [31:0] real_square;
    reg        [31:0] imaginary_square;
    reg        [31:0] power;
    reg        [31:0] coarse_value;
    reg         [1:0] coarse_exponent;
    reg        [15:0] log_stage;
    reg        [15:0] intensity_first;
    reg        [15:0] intensity_stage;

    // Scale the power to 16 bits for the sharpness sum
    wire        intensity_high = power[31];
    wire [15:0] intensity_scaled = intensity_high ? 16'hFFFF : power[30:15];

    wire signed [31:0] real_product = real_stage * real_stage;
    wire signed [31:0] imaginary_product = imaginary_stage * imaginary_stage;

    // Normalize by 16 and 8
    wire        upper_half = |power[31:16];
    wire [31:0] shifted16 = upper_half ? power : {power[15:0], 16'd0};
    wire        upper_byte = |shifted16[31:24];
    wire [31:0] shifted8 = upper_byte ? shifted16 : {shifted16[23:0], 8'd0};

    // Normalize by 4, 2 and 1
    wire        upper_nibble = |coarse_value[31:28];
    wire [31:0] shifted4 = upper_nibble ? coarse_value : {coarse_value[27:0], 4'd0};
    wire        upper_pair = |shifted4[31:30];
    wire [31:0] shifted2 = upper_pair ? shifted4 : {shifted4[29:0], 2'd0};
    wire        upper_bit = shifted2[31];
    wire [31:0] shifted1 = upper_bit ? shifted2 : {shifted2[30:0], 1'b0};

    always @(posedge clock) begin
        // Register inputs
        real_stage <= real_part;
        imaginary_stage <= imaginary_part;

        // Square both parts
        real_square <= real_product;
        imaginary_square <= imaginary_product;

        // Sum to power
        power <= real_square + imaginary_square;

        // Coarse normalize
        coarse_value <= shifted8;
        coarse_exponent <= {upper_half, upper_byte};

        // Fine normalize and pack
        log_stage <= {coarse_exponent, upper_nibble, upper_pair, upper_bit, shifted1[30:20]};

        // Align the intensity with the log
        intensity_first <= intensity_scaled;
        intensity_stage <= intensity_first;
    end

    assign log_value = log_stage;
    assign intensity_value = intensity_stage;

endmodule
