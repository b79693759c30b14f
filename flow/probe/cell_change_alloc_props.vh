
    // PROPERTIES
`ifdef FORMAL
    always @* begin
        assert(~reader_waiting | reader_active);
        if (reader_active) begin
            assert(reader_left != 8'd0);
            assert(reader_above_one == (reader_left > 8'd1));
            assert(reader_above_two == (reader_left > 8'd2));
        end
    end
`endif
