// Bank drain and scaling

module magnitude_drain (
    input         clock,
    input         reset_n,
    input         clock_enable,
    input         start,
    input  [16:0] start_scale,
    output        read_issue,
    output [7:0]  read_index,
    input  [23:0] even_sum,
    input  [23:0] odd_sum,
    output        active,
    output        done,
    output [31:0] axis_tdata,
    output        axis_tvalid,
    output        axis_tlast,
    output        axis_tuser,
    input         axis_tready
);

    // Allow one read per free slot in the data, product and buffer stages
    localparam [2:0] CREDITS = 3'd4;

    reg        running;
    reg  [8:0] issued;
    reg  [2:0] outstanding;
    reg [16:0] scale;
    reg        issue_delay1;
    reg        issue_delay2;
    reg  [7:0] index_delay1;
    reg  [7:0] index_delay2;
    reg        data_valid;
    reg  [7:0] data_index;
    reg        product_valid;
    reg [36:0] even_product;
    reg [36:0] odd_product;
    reg        product_first;
    reg        product_last;

    wire        buffer_full;
    wire        buffer_not_empty;
    wire [31:0] head_data;
    wire        head_first;
    wire        head_last;

    // Issue reads while credits remain
    assign read_issue = running && !issued[8] && (outstanding < CREDITS);
    assign read_index = issued[7:0];

    // Handshake at the stream port
    wire pop = buffer_not_empty && axis_tready && clock_enable;
    wire push = product_valid && (!buffer_full || pop);
    wire product_ready = !product_valid || push;
    wire data_advance = data_valid && product_ready;

    // Clamp scaled sums
    wire [15:0] even_out = (|even_product[36:32]) ? 16'hffff : even_product[31:16];
    wire [15:0] odd_out = (|odd_product[36:32]) ? 16'hffff : odd_product[31:16];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            running <= 1'b0;
            issued <= 9'd0;
            outstanding <= 3'd0;
            scale <= 17'd0;
            issue_delay1 <= 1'b0;
            issue_delay2 <= 1'b0;
            data_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            // Start or finish a bank
            if (start) begin
                running <= 1'b1;
                issued <= 9'd0;
                scale <= start_scale;
            end else begin
                if (read_issue)
                    issued <= issued + 9'd1;
                if (pop && head_last)
                    running <= 1'b0;
            end

            // Count reads not yet sent
            if (read_issue && !pop)
                outstanding <= outstanding + 3'd1;
            else if (pop && !read_issue)
                outstanding <= outstanding - 3'd1;

            // Follow the macro latency
            issue_delay1 <= read_issue;
            issue_delay2 <= issue_delay1;
            if (issue_delay2)
                data_valid <= 1'b1;
            else if (data_advance)
                data_valid <= 1'b0;

            // Hold the product until the buffer takes it
            if (data_advance)
                product_valid <= 1'b1;
            else if (push)
                product_valid <= 1'b0;
        end
    end

    // Carry beat indices and products
    always @(posedge clock) begin
        index_delay1 <= issued[7:0];
        index_delay2 <= index_delay1;
        if (issue_delay2)
            data_index <= index_delay2;
        if (data_advance) begin
            even_product <= even_sum[19:0] * scale;
            odd_product <= odd_sum[19:0] * scale;
            product_first <= (data_index == 8'd0);
            product_last <= (data_index == 8'd255);
        end
    end

    magnitude_output_buffer u_output_buffer (
        .clock      (clock),
        .reset_n    (reset_n),
        .push       (push),
        .push_data  ({odd_out, even_out}),
        .push_first (product_first),
        .push_last  (product_last),
        .pop        (pop),
        .full       (buffer_full),
        .not_empty  (buffer_not_empty),
        .head_data  (head_data),
        .head_first (head_first),
        .head_last  (head_last)
    );

    assign active = running;
    assign done = pop && head_last;
    assign axis_tdata = head_data;
    assign axis_tvalid = buffer_not_empty && clock_enable;
    assign axis_tlast = head_last;
    assign axis_tuser = head_first;

endmodule
