First placement on the designed floorplan
=========================================

The synthesized netlist (64,634 cells) was placed on the floorplan generated
from it (commit 838c94b): a core of 3,670.08 by 1,837.08 um at 51.7%
utilization with the scan and tree allowance, macros in four rows as planned,
band rows flush with the core's edges and three inner gaps of 177.4 um.

Report lines, slow corner, func mode, 5% derates, 0.25 ns setup uncertainty::

    worst slack +0.32 ns   clk -> u_ifft ... twiddle CORDIC pipeline register (stage 7)
    wns 0.00  tns 0.00
    global route: 14.9% used, 88 Metal2 gcell edges over capacity, worst 108% beside band 7

The placement meets the 5% bar (WNS no worse than -0.41 ns) with margin. The
overflow lies at the mouth of the channel beside band 7, where the inverse
pipeline's east end meets the band row; it is judged again after the clock
tree. The west halves of the channels are nearly empty, because the core is
sized by utilization of the whole outline rather than by the logic.

The outline came out 25% larger than the architecture's estimate of
5.4 mm², because synthesis gave about twice the planned cell count
(synth-01-sizing).
