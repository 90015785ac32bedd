Lane with macro pin buffers and band repeaters, and the finish stage's margins (trial)
======================================================================================

The lane of RTL 66e64d5 at eight threads in a build folder of its own, from
placement to the finish stage, with the band buffering of commit 2f537f3,
then the finish stage alone five more times with one change each. Sign-off
ran its parasitics, slack, clocks and electrical checks only, on each
finished layout it names below.

Why: run lane-routed-fifth ended OPEN on electrical alone. Its 21 slew pins
were the deskew macros' address and BIST address pins (up to 1.097 ns
against the macro's own 0.595 ns) and pins on nets that cross the macro
band, and its 10 capacitance pins (up to 412 fF against 300 fF) were
registers and buffers driving such nets. Each macro has both ports on one
edge, so the lower macro's read port and the upper one's write port face
away from their logic, and their nets go round the band by the west
channel, which has no rows. BIST address bit 3, for one, ran from a
sg13g2_buf_4 at (449, 516) um to the upper macro's pins at y = 488 um and
on round the channel to the lower macro's at y = 212 um, about 950 um of
wire with four macro pins on it.

Fix: before electrical repair, every macro input whose driver is more than
40 um from the pins gets a sg13g2_buf_2 under the macro's pin edge (84
groups), and every signal net that crosses the band gets a sg13g2_buf_4 at
the channel's far mouth for its far loads (120 nets).

================== ========================== ==================================
stage              setup slow, core / lane    against lane-routed-fifth
================== ========================== ==================================
place              +0.053 / +0.355 ns         +0.524 / +1.280 ns
route, extracted   -0.084 / +1.027 ns         -0.746 / +0.386 ns
================== ========================== ==================================

The detours that the buffers make are now in the placement estimates,
which is why placed slack fell, and the routed slack rose.

Finish stage variants, each on the same routed database:

- Repair margins of 10% and 0.10 ns, as in run lane-routed-fifth: sign-off
  setup -0.130 ns, hold +0.057 ns; slew passes; 4 capacitance pins up to
  327.2 fF.
- Margins of 20% and 0.25 ns (kept, commit 993bf74): sign-off setup
  +0.071 ns, hold +0.060 ns; slew passes; 2 capacitance pins, 319.2 and
  310.2 fF.
- The same, and electrical repair again on placement estimates: sign-off
  setup +0.026 ns, hold +0.022 ns; 1 slew pin (the upper macro's
  ``A_CLK``, 0.617 ns against 0.595 ns); 2 capacitance pins, 312.3 and
  309.4 fF.
- The far half of each driver's loads over 255 fF split behind a buffer,
  after repair: the flow's own setup -0.266 ns and lane-clock hold
  -0.254 ns; not signed off.
- The same split over 270 fF before repair, clock nets excluded: the flow's
  own setup -0.260 ns; not signed off.

The two remaining capacitance pins drive the lane's read data to the
comparators across the north half (a register, ``u_read.read_data[9]``,
and a fanout buffer that the finish stage's own repair added). On
extracted parasitics the resizer finds them and buffers none:

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0036] Found 5 capacitance violations.
    final |     +0.0% |       0 |       0 |             5 |         0

It rebuilds a net's wire without an estimate, so any buffer looks
needless, and the nets it creates itself get no parasitics either.
Estimating first and reading the parasitics over it stops the repair
(``[ERROR EST-0104] inconsistent parasitics state``). Splitting the loads
by hand fixed the capacitance but put a buffer into the read data's
critical path, and the first version also split clock nets, which cost the
lane clock 0.36 ns of hold. The kept variant leaves the two pins open; the
lane's record of the clean build is run lane-routed-sixth.
