// Named checks for the histogram testbenches, included inside the testbench module.

import "DPI-C" function void exit(input int status);

localparam MAX_CHECKS = 32;
int    check_runs [MAX_CHECKS];
int    check_errors [MAX_CHECKS];
string check_names [MAX_CHECKS];
int    check_total = 0;

function automatic int check_add(input string name);
    check_names[check_total] = name;
    check_runs[check_total] = 0;
    check_errors[check_total] = 0;
    check_total++;
    return check_total - 1;
endfunction

function automatic void check(input int id, input bit ok, input string text);
    check_runs[id]++;
    if (!ok) begin
        check_errors[id]++;
        if (check_errors[id] <= 5)
            $display("[%0t] FAIL %s: %s", $time, check_names[id], text);
    end
endfunction

// A check that never ran counts as failed, so a scenario that silently stopped early shows up.
task automatic report();
    int passed = 0;
    int failed = 0;
    for (int i = 0; i < check_total; i++) begin
        if (check_runs[i] == 0 || check_errors[i] != 0) begin
            failed++;
            $display("FAIL %s: %0d errors in %0d checks", check_names[i], check_errors[i], check_runs[i]);
        end else begin
            passed++;
            $display("pass %s: %0d checks", check_names[i], check_runs[i]);
        end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $fflush();
    exit(failed != 0 ? 1 : 0);
endtask
