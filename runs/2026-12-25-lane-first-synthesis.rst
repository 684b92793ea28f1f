Lane first synthesis and the lane count
=======================================

The lane was synthesized at SS with LVT, RVT and SLVT cells allowed, registers
kept with their names and the 32 profile clock gates kept (``make synth-lane``).

.. code-block:: text

   unit         cells  flops  area_um2
   u_seed        6626    558     885
   u_step       11145   2420    1633
   u_point       2776    207     374
   u_cordic      5048   1091     735
   u_profile     2657    879     474
   u_ring         234    120      44
   lane         28971   5504    4226

The first run, before the CORDIC gained three guard bits, gave 28,303 cells and
4,128 um2. The lane outline was derived from that run (4,128 / 0.58 um2 as a
2:1 rectangle on the row and track grid, 120.96 x 60.48 um) and frozen. The
current lane fills it to 59.35%.

The top's own synthesis, with the lane as a black box, gave 20,505 cells
(6,163 registers). With L = 28,971 and T = 20,505, 16 L + T = 484,041 lies
19,041 from 465,000 and 12 L + T = 368,157 lies 96,843 from it, so ``LANES``
stays 16.

The step unit alone holds 2,420 flops, because it carries the segment operands
through its alignment stages and its seven-stage loop. The lane is 16 um wider
than the plan's 105 um, which lengthens the top's clock trunk (see the top
placement record).

Unchecked here: timing is the synthesis estimate only.
