Global routing and the activation read path
===========================================

Run ``grt-1`` routes the database of ``cts-3`` with half of M2 and a quarter of
M3 to M7 held back for the detailed router. The first pass overflowed, and the
extra iterations cleared it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              453480        167803           37.00%             0 /  0 /  0
    M3              895280        389564           43.51%             0 /  0 /  0
    M5              836562        295599           35.33%             0 /  0 /  0
    Total          4481701       1409255           31.44%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 919111 um

On global-route parasitics setup fell from +30.4 ps to -156.6 ps. Every failing
endpoint is an ``entry_pending`` register of the selector, and every path
starts at the read data of A1::

     52.0   29.7  239.8  604.0 v act_store.activation[1].sram.macro/rd_out[94] (fakeram_256x128)
      6.3   23.4  360.6  964.7 v _39775_/Y (AND2x4_ASAP7_75t_L)
      1.5   22.2   35.2  999.8 v _39776_/Y (AO21x1_ASAP7_75t_L)
     ...
     10.0   65.7   75.9 1275.2 v _55911_/Y (OR4x2_ASAP7_75t_L)
     ...
                     -115.2   slack (VIOLATED)

The 360.6 ps is wire. The SRAM's read data pins lie at the bottom of its
84 µm pin edge, inside the 5 µm channel, and the pair multiplexer that they
feed (``_39775_``, one AND2 a bit) was placed at y = 180.6 µm beside the
selector, because its select net and its output both go there. Each read data
bit therefore crosses about 170 µm of wire with 52 fF on it. The rest of the
path is the 64-bit OR of the zero flags, four levels of OR4, which sits
between the multiplexer and the word queue.

Repair at global route sized 53 cells and added 23 buffers, which left setup at
-122.9 ps, TNS -608.9 ps on 13 endpoints. Hold stayed above its margin
(+14.7 ps). We went on to detailed routing with this database to have a
routed design and its sign-off report, and we record the fix for the next
placement here.

Fix for the next run
--------------------

The multiplexer and the zero-flag OR belong at the channel mouths, where the
read data leave the SRAM pairs. The placer will not put them there while their
select net and the word queue pull them north. Two changes, both in the flow:

* Hold the read data loads of each SRAM pair in a region at its channel mouth
  during global placement (the AND2 and AO21 of the multiplexer and the first
  OR4 level). That shortens each read data wire to the 70 µm climb out of the
  channel.
* Turn the activation SRAMs upside down (A0 R180, A1 MX, A2 R180, A3 MX), so
  that their read data pins lie at the channel mouth. This saves the climb too,
  but the floorplan check allows only R0 and MY for the SRAMs and would have
  to follow.

We expect either change to take most of the 360 ps of wire out of the path,
which is more than the 123 ps it misses by. Neither has been run.
