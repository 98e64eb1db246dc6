// Lagrange coefficient pipeline

module resampler_coefficients #(
    parameter TAPS = 4
) (
    input                  clock,
    input           [11:0] fraction,
    output [TAPS*14-1:0]   coefficients
);

    localparam STEPS = TAPS - 2;
    localparam LOW = -((TAPS - 1) / 2);

    // Scale 1/prod(j - m) to 16 fraction bits, rounding half away from zero
    function integer node_constant;
        input integer node;
        integer m;
        integer denominator;
        integer magnitude;
        begin
            denominator = 1;
            for (m = LOW; m < LOW + TAPS; m = m + 1) begin
                if (m != node) begin
                    denominator = denominator * (node - m);
                end
            end
            magnitude = (denominator < 0) ? -denominator : denominator;
            node_constant = (2 * 65536 + magnitude) / (2 * magnitude);
            if (denominator < 0) begin
                node_constant = -node_constant;
            end
        end
    endfunction

    // Pick the k-th node other than the given one, in ascending order
    function integer other_node;
        input integer node_index;
        input integer k;
        begin
            other_node = LOW + k + ((k >= node_index) ? 1 : 0);
        end
    endfunction

    // Hold the fraction for the later chain steps
    wire [11:0] fraction_stage [0:STEPS];

    assign fraction_stage[0] = fraction;

    genvar step;
    generate
        for (step = 1; step <= STEPS; step = step + 1) begin : fraction_delay
            reg [11:0] held;

            always @(posedge clock) begin
                held <= fraction_stage[step - 1];
            end

            assign fraction_stage[step] = held;
        end
    endgenerate

    // Chain values of every node, one row per node
    wire signed [16:0] chain_value [0:TAPS*(STEPS+1)-1];

    genvar node_index;
    generate
        for (node_index = 0; node_index < TAPS; node_index = node_index + 1) begin : node
            localparam integer ROW = node_index * (STEPS + 1);
            localparam integer LAST_ROW = (TAPS - 1) * (STEPS + 1);
            localparam integer FIRST = other_node(node_index, 0);
            localparam integer CONSTANT = node_constant(LOW + node_index);
            localparam integer FIRST_OFFSET = -FIRST;
            localparam integer CONSTANT_HIGH = CONSTANT >>> 8;

            // Start the chain with the first factor, which needs no multiply
            wire signed [2:0] first_offset = FIRST_OFFSET[2:0];

            assign chain_value[ROW] = {{2{first_offset[2]}}, first_offset, fraction_stage[0]};

            // Multiply by f - 4096m, one factor per stage. The factors below
            // this node come first and in the same order as for the last node,
            // so those steps are taken from its row.
            for (step = 1; step <= STEPS; step = step + 1) begin : chain
                localparam integer FACTOR_OFFSET = -other_node(node_index, step);

                if (step < node_index && node_index < TAPS - 1) begin : shared
                    assign chain_value[ROW + step] = chain_value[LAST_ROW + step];
                end else begin : own
                    wire signed [2:0]  offset = FACTOR_OFFSET[2:0];
                    wire signed [14:0] factor = {offset, fraction_stage[step - 1]};
                    wire signed [31:0] full_product = chain_value[ROW + step - 1] * factor;
                    reg  signed [16:0] held;

                    always @(posedge clock) begin
                        held <= full_product[28:12];
                    end

                    assign chain_value[ROW + step] = held;
                end
            end

            wire signed [16:0] product = chain_value[ROW + STEPS];

            // Scale by the node constant in two halves, then add them
            wire signed [9:0]  constant_high = CONSTANT_HIGH[9:0];
            wire        [7:0]  constant_low = CONSTANT[7:0];
            wire signed [26:0] high_product = product * constant_high;
            wire signed [25:0] low_product = product * $signed({1'b0, constant_low});
            reg  signed [26:0] high_part;
            reg  signed [25:0] low_part;

            always @(posedge clock) begin
                high_part <= high_product;
                low_part <= low_product;
            end

            wire signed [34:0] scaled = {high_part, 8'd0} + {{9{low_part[25]}}, low_part};
            reg  signed [13:0] coefficient;

            always @(posedge clock) begin
                coefficient <= scaled[29:16];
            end

            assign coefficients[node_index*14 +: 14] = coefficient;
        end
    endgenerate

endmodule
