Outline from the first synthesis
================================

We sized the core from the synthesis of the full RTL (``make synth``, flat,
LVT at SS, synthesis input digest ``cbc229e2f013``). It gave 36,997 cells and
5,534.0 µm² with 8,028 flops, 4 reset synchronizer flops and 86 clock gates.
Replacing the flops by ``SDFH`` adds 0.073 µm² each (585 µm²), and the 2,565
taps and endcaps add 75 µm², so the cells at the floorplan are 6,194 µm². With
the 18,066.7 µm² of the twelve macros, 56% gives a core of 43,320 µm². At a
height of 1.5 times the width that is 170.1 µm by 255.15 µm (3,150 sites by
945 rows), and the floorplan check reads 55.9% on it. The die adds 1.08 µm all
round (172.26 µm by 257.31 µm). An earlier RTL (run ``place-1``) gave nearly
the same figures.

The first estimate of 176 µm by 256 µm assumed 7,000 µm² of cells, which the
RTL does not reach, so the core is narrower than the south-band budget in
*Design review* (DR-9) asked for.

South band
----------

Across the core, at the height of the activation SRAMs:

.. list-table::
   :header-rows: 1

   * - item
     - width (µm)
   * - west and east bank columns
     - 2 × 33.25 = 66.50
   * - four activation SRAMs
     - 4 × 16.72 = 66.88
   * - two pin channels, no cells
     - 2 × 5.00 = 10.00
   * - halos on the bank faces and the outer SRAM sides
     - 4 × 2.00 = 8.00
   * - left for bank registers
     - 2 × 9.36 = 18.72
   * - core
     - 170.10

Bank registers packed beside the read pins at 70% density need 11 µm a side,
so this core is 3.3 µm short of that. We took the review's other fix instead.
A1 and A2 stand back to back, and the registers of the two banks on each side
(512 scan flops, about 190 µm², 270 µm² at 70%) need 28.5 µm of the 9.36 µm
strip's height. They fit beside the lower 14 µm of each bank face, just above
the 12.3 µm span of its read pins.

Placement
---------

In run ``place-3`` the placer left the strips nearly empty. The bank
registers stand against the inner faces of the columns, but just north of the
activation SRAMs. The mean height of W0 to W5's registers is 99 µm to 108 µm,
while the read pins of W0 to W3 lie between 1 µm and 60 µm. Their loads, the crossbar, are north of the SRAMs too.
Global routing still had no overflow on any layer (M3 at 36%, the highest), so
we left it so. If detailed routing crowds the bank faces, the registers can be
held in the strips by regions.

Not checked here: routing, clock tree and IR drop.
