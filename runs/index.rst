Runs
====

One row for each run that decided something. Each has a record in this
folder. Timing is at the slow corner (SS) in functional mode with OCV and
uncertainty, before any timing repair; placement runs use ideal clocks and a
placement-based parasitic estimate, so their slacks are estimates.

===== ================================= ========= ========= ========== ====== ======== ===== ===========
Run   What                              Stage     WNS (ps)  TNS (ns)   Hold   Overflow DRC   Cell area
===== ================================= ========= ========= ========== ====== ======== ===== ===========
R01a  first synthesis, 8 lanes          placement -365.9    -400.3     -      -        -     15,393 um2
R01b  first synthesis, 4 lanes          placement -156.7    -65.5      -      -        -     14,153 um2
R02   timing changes in the RTL,        placement -40.4     -0.32      -      -        -     16,332 um2
      4 lanes
R03   one-hot tag in the return unit,   placement -17.8     -0.02      -      -        -     16,331 um2
      the CI run of 30485e7
===== ================================= ========= ========= ========== ====== ======== ===== ===========

Hold, overflow and DRC are not measured before the clock tree and routing,
which come next.

Records
-------

* r01_first_synthesis.rst: cell counts at both lane settings, the choice of
  four lanes, and the long paths that placement showed.
* r02_placement_closed.rst: the RTL changes for those paths and the placed
  result.
* r02_early_signoff.txt: the early sign-off run on R02's placed design.
* r03_ci_run.rst: the first whole CI run and its placed figures.

Picture
-------

acu_placed.png is R02's placed design, drawn from its DEF. R03 moved no macro or pin.
