First synthesis and the choice of LANES
=======================================

The whole RTL was synthesized at the slow corner with an 833 ps clock, the
project's constraints, the register policy that keeps every register, and
LVT, RVT and SLVT cells. We then synthesized copies with LANES at 1 and 3,
with nothing else changed, to set the size parameter.

========  =========  ==========  ===========  ===============================
LANES     cells      registers   area (µm²)   estimate at 833 ps
========  =========  ==========  ===========  ===============================
1         60,923     17,148      52,455       missed by 57 ps
2         93,847     24,149      72,194       first run; later runs below
3         119,039    32,886      96,843       missed by 38 ps
========  =========  ==========  ===========  ===============================

Areas include the macros (58,660 µm² at two lanes). The LANES 1 and 3
figures come from commit 006513a of the RTL; the LANES 2 figure is the flow's
first synthesis. After the timing fixes of the placement runs, LANES 2 gives
94,652 cells and 25,736 registers (72,495 µm²).

We keep LANES at 2. Six streams at 30 fps need a tile every 2,743 cycles at
1.2 GHz, and one lane takes 5,120. Three lanes would exceed the about 110,000
cells that sign-off fits on this machine in one level. Two lanes are 14,700
cells over the estimate of 80,000 before the SRAM hold buffers, which are not
counted yet (R12); the limits' ceiling of 160,000 cells (R14) is far off.
At one lane the group index of the row phase could not count its ten groups,
so that size elaborated and synthesized but did not run. The RTL has since
been made correct at one and three lanes (runs/lanes.rst).

The first floorplan took its core from the LANES 2 area at 66%: 378 x
301.32 µm (1:1.25), 65.98% utilized by cells, taps and macros.
