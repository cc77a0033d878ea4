// Checkers on the pins of the clock-gate cell and of the two macros

// These cells keep their module names and pins in the RTL and in the
// netlists, so the checkers are bound to them and never name a design
// module. At its sample point of each clk_sm cycle the bench fills this
// package, and in the cycles that have something to check (a reset held or
// an idle unit) it toggles strobe. The checkers sample their pins on that
// toggle and queue failures, which the bench reports at its next sample.
// The mode flags are followed on every change instead, because the
// functional clocks may be stopped in test mode.
package acu_pins_pkg;
  bit      strobe = 1'b0;
  int      cycle = 0;
  bit      functional = 1'b0;
  bit      test = 1'b0;
  bit      sm_held = 1'b0;
  bit      fab_held = 1'b0;
  bit      idle = 1'b0;
  realtime sm_period = 1.0;
  string   failures[$];
  int      gates = 0;
  int      macros = 0;
  int      test_events = 0;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void report(string path, string text);
    failures.push_back($sformatf("%s %s in cycle %0d", path, text, cycle));
  endfunction

  function automatic void report_now(string path, string text);
    failures.push_back($sformatf("%s %s at %0.3f ns", path, text, $realtime));
  endfunction
endpackage

module acu_gate_pins (
    input wire CLK,
    input wire ENA,
    input wire SE
);
  import acu_pins_pkg::*;

  string   path;
  bit      opens_in_reset;
  bit      shut_when_idle;
  bit      on_sm = 1'b0;
  bit      on_fab = 1'b0;
  bit      held;
  bit      test_reported = 1'b0;
  bit      reset_reported = 1'b0;
  bit      idle_reported = 1'b0;

  // The held copy of the counts keeps its value through a clk_sm reset, and
  // the snapshot runs while the unit is idle (doc/interface.rst).
  initial begin
    path = $sformatf("%m");
    opens_in_reset = !path_has(path, "u_ahb.u_hold_gate.");
    shut_when_idle = !path_has(path, "u_ahb.u_hold_gate.") && !path_has(path, "u_ahb.u_snap_gate.");
    gates++;
  end

  // domain, from the period of CLK while the run starts
  initial begin
    realtime rise;
    repeat (3)
      @(posedge CLK);
    rise = $realtime;
    @(posedge CLK);
    on_fab = $realtime - rise > 1.5 * sm_period;
    on_sm = !on_fab;
  end

  always @(SE or functional)
    if (functional && SE !== 1'b0 && !test_reported) begin
      report(path, $sformatf("has SE %b in functional mode", SE));
      test_reported = 1'b1;
    end

  always @(strobe) begin
    held = (sm_held && fab_held) || (on_sm && sm_held) || (on_fab && fab_held);
    if (held && opens_in_reset && ENA !== 1'b1 && SE !== 1'b1 && !reset_reported) begin
      report(path, $sformatf("is closed in reset (ENA %b, SE %b)", ENA, SE));
      reset_reported = 1'b1;
    end
    if (idle && shut_when_idle && (ENA !== 1'b0 || SE !== 1'b0) && !idle_reported) begin
      report(path, $sformatf("is open in an idle unit (ENA %b, SE %b)", ENA, SE));
      idle_reported = 1'b1;
    end
  end
endmodule

module acu_bank_pins (
    input wire ce_in,
    input wire we_in
);
  import acu_pins_pkg::*;

  string path;
  bit    reported = 1'b0;
  bit    test_reported = 1'b0;

  initial begin
    path = $sformatf("%m");
    macros++;
  end

  always @(strobe)
    if (idle && (ce_in !== 1'b0 || we_in !== 1'b0) && !reported) begin
      report(path, $sformatf("is selected in an idle unit (ce_in %b, we_in %b)", ce_in, we_in));
      reported = 1'b1;
    end

  always @(ce_in or we_in or test)
    if (test) begin
      test_events++;
      if ((ce_in !== 1'b0 || we_in !== 1'b0) && !test_reported) begin
        report_now(path, $sformatf("is selected in test mode (ce_in %b, we_in %b)", ce_in, we_in));
        test_reported = 1'b1;
      end
    end
endmodule

module acu_regfile_pins (
    input wire ren_in,
    input wire wen_in
);
  import acu_pins_pkg::*;

  string path;
  bit    reported = 1'b0;
  bit    test_reported = 1'b0;

  initial begin
    path = $sformatf("%m");
    macros++;
  end

  always @(strobe)
    if (idle && (ren_in !== 1'b0 || wen_in !== 1'b0) && !reported) begin
      report(path, $sformatf("is enabled in an idle unit (ren_in %b, wen_in %b)", ren_in, wen_in));
      reported = 1'b1;
    end

  always @(ren_in or wen_in or test)
    if (test) begin
      test_events++;
      if ((ren_in !== 1'b0 || wen_in !== 1'b0) && !test_reported) begin
        report_now(path, $sformatf("is enabled in test mode (ren_in %b, wen_in %b)", ren_in, wen_in));
        test_reported = 1'b1;
      end
    end
endmodule

// The four-state simulator runs its model of the cell about three times
// slower with anything bound to it, so its build binds the same checker to
// the wrapper instead. The mutant check flattens the wrappers away and needs
// the cell.
`ifdef ACU_PINS_ON_WRAPPER
bind acu_clock_gate acu_gate_pins u_pins (.CLK(u_cell.CLK), .ENA(u_cell.ENA), .SE(u_cell.SE));
`else
bind ICGx1_ASAP7_75t_R acu_gate_pins u_pins (.CLK(CLK), .ENA(ENA), .SE(SE));
`endif
bind fakeram7_256x256 acu_bank_pins u_pins (.ce_in(ce_in), .we_in(we_in));
bind fakeregfile_128x64 acu_regfile_pins u_pins (.ren_in(ren_in), .wen_in(wen_in));
