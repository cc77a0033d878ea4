R07: a clean rebuild with buffered test clocks and aligned clocks
=================================================================

``make final FLOW_DIR=build/flow_r07`` at commit 25ff15a, eight threads, from
synthesis on: the flow of R05 with the test clocks' port buffers and the
repair stage of R06. It ran beside R05's sign-off run, and the sign-off
command has not judged it.

The router finished with no marker, and the repair stage left 0 after
routing its changed nets again (149, 23, 5 and 0 markers over four rounds).
The clk_fab delay chain came out at ten BUFx2 (9.6 ps early on estimated
wires), and the repair stage moved ten of the sixteen memory clock buffers
one or two levels up the tree. Every scene met setup and hold on the placer's
extraction:

=========== ========= ========= ========= =========
Scene       Setup WNS Setup TNS Hold WNS  Hold TNS
=========== ========= ========= ========= =========
func SS     +21.8     0.0       +22.1     0.0
func FF     +222.1    0.0       +8.1      0.0
shift SS    +248.7    0.0       +22.1     0.0
shift FF    +654.6    0.0       +8.1      0.0
capture SS  +4637.3   0.0       +22.1     0.0
capture FF  +4717.3   0.0       +8.1      0.0
=========== ========= ========= ========= =========

``make check-targets FLOW_DIR=build/flow_r07``, on extracted wires with
sign-off's timer:

============== ============ ==================================================
Target         Limit        R07
============== ============ ==================================================
skew clk_sm    80 ps        82.1 ps at SS (439 to 521 ps), 40.4 ps at FF
skew tclk0     80 ps        62.4 ps
skew tclk1     80 ps        73.5 ps, clk_fab flops 30 ps after the group
skew tclk2     80 ps        51.3 ps
utilization    53%          52.8%
SLVT share     35%          3.6%
hold buffers   10% of area  8.40% (22,288 buffers, 1,553 of 18,497 um2)
chains         48, 5%       48 of 490 to 491 flops, map matches the layout
============== ============ ==================================================

Only the skew of clk_sm still misses, by 2 ps at SS. The whole sign-off run
of both variants on this layout is the next run.
