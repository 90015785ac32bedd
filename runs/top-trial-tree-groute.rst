Top: repair on a global route after the trees, and registers at the macros' read pins (trial)
=============================================================================================

The top of RTL 66e64d5 on the partition views of run lane-routed-fifth, at
four threads in build folders of their own, with the floorplan, tree and
density cap of run top-trial-floorplan. Three variants ran from placement
(or from the tree, for the first) to a new stage after the shift-mode hold
repair, ``tree_groute``: the global-route script again on the built trees,
with electrical, setup and hold repair on global-route parasitics and the
legalization and incremental routes that follow each. No detailed routing.

Why: after the trees the routing stage's global route detoured the nets
through the strip's full gcells, and setup read -9.44 ns there, although
the tree stage had met it on placement parasitics (+0.026 ns). Nothing
repaired those nets before detailed routing.

============================= ==================== ==================== ====================
figure                        no register moved    every register at a  registers over 150
                                                   macro read pin moved um away moved
============================= ==================== ==================== ====================
registers moved               none                 158                  67
overflow at global route      655                  1,192                1,114
setup after its repair        +0.178 ns            -0.049 ns            +0.097 ns
hold buffers, tree stage      1,205                1,219                500
hold buffers, shift           1,331                1,286                1,297
overflow after the trees      2,090                2,726                2,708
setup before the new repair   -9.440 ns            -11.074 ns           -8.378 ns
hold before it, fast          -0.139 ns            -5.604 ns            -0.168 ns
setup after it                -2.353 ns            -4.500 ns            -0.046 ns
hold after it, fast           -0.109 ns            +0.030 ns            -0.140 ns
============================= ==================== ==================== ====================

Without the register move the repair stopped at -2.353 ns on four
endpoints, the AUX log's read registers: the macro's read data is valid
5.49 ns after its clock and went through two sg13g2_buf_16 wire repeaters
(1.70 ns) to registers that timing-driven placement had put 2 mm west,
towards the host configuration:

::

    4.23 ^ u_aux.u_log.u_aux_log.u_macro/A_CLK
    9.73 ^ u_aux.u_log.u_aux_log.u_macro/A_DOUT[15]
   11.63 ^ wire21089/X (sg13g2_buf_16)
   12.37 ^ u_aux.u_log.u_aux_log.read_data[15]$_DFF_P_/D
   -2.35   slack (VIOLATED)

Moving every register that a macro output feeds to that pin (the second
column) also moved the capture's 128, which were close already, and setup
ended worse. Moving only the ones more than 150 um from their pin (commit
f7a2460 and after) met setup within 0.05 ns after the new stage's repair,
but put the AUX log's read registers at its pin edge, where the hottest
gcell now lies (158% at 2,858, 1,267 um). The first variant's hold after the
stage was left at -0.109 ns by the router's incremental route, which
could not restore some nets' segments:

::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net u_capture.macro_address\[6\].

The hold-buffer count of the tree stage fell from about 1,200 to 500 in
the last variant, in which the scan reordering first estimated parasitics
before removing its buffers (the tree stage had stopped there with
``[ERROR EST-0104] inconsistent parasitics state``); the cause of that
fall has not been traced.

A fourth run, on the flow of commit 8222ec1 (the same changes, the tree's
buffers set by level) with the pin-escape band under the north macros cut
from 30 to 15 um, overflowed 825 times at the global route and 2,240 times
after the trees, and its repair there met setup (+0.008 ns) and left hold
at -0.061 ns at the fast corner. The 15 um band is in the flow since.

Setup is now nearly met at the global route after the trees, but the
overflow there (2,090 to 2,708) is far from zero, so none of these was
routed in detail (see run top-trial-floorplan for where it comes from).
Not run: detailed routing, sign-off.
