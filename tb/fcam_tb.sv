module fcam_tb;

  // delays in whole picoseconds, so that no simulator rounds a clock period
  timeunit 1ps;
  timeprecision 1ps;

  import fcam_tb_pkg::*;

  localparam bit PORT_ORDER_ALTERNATES = 1'b0;
  localparam bit READ_FIRST_WRITABLE = 1'b0;

  `include "fcam_tb_common.svh"
  `include "fcam_tb_tests.svh"

  task automatic run_workload();
    start_bench();
    workload_tables();
    workload_measure();
    end_run();
  endtask

  initial begin
    prepare_run();
    case (test_name)
      "workload": begin
        watchdog_cycles = 20000;
        run_workload();
      end
      "ternary": run_ternary();
      "hashed": run_hashed();
      "ordering": begin
        watchdog_cycles = 150000;
        run_ordering();
      end
      "contention": run_contention();
      "alternate": run_alternate();
      "readback": begin
        watchdog_cycles = 150000;
        run_readback();
      end
      "apb_core_reset": run_apb_core_reset();
      "resets": run_resets();
      "mode": run_mode();
      "mode_change_overlap": run_mode_change_overlap();
      "fill": begin
        watchdog_cycles = 150000;
        run_fill();
      end
      default: unknown_test();
    endcase
  end

endmodule
