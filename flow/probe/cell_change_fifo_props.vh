
    // PROPERTIES
`ifdef FORMAL
    reg formal_first = 1'b1;
    always @(posedge clk)
        formal_first <= 1'b0;

    always @* begin
        if (formal_first)
            assume(rst);
        else begin
            assert(head_fill == (next_valid | read_stage2 | (count == 0)));

            // invariants that the induction needs
            assert(count == {{A{1'b0}}, head_valid} + {{A{1'b0}}, next_valid}
                          + {{A{1'b0}}, read_stage1} + {{A{1'b0}}, read_stage2} + stored);
            assert(count <= CAPACITY);
            assert(stored <= count);
            assert(full == (count == CAPACITY));
            assert(any_queued == (count != 0));
            assert(~next_valid | head_valid);
            assert({1'b0, head_valid} + {1'b0, next_valid} + {1'b0, read_stage1} + {1'b0, read_stage2} <= 3'd2);
        end
    end
`endif
