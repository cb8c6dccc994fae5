r01: first synthesis at full size
=================================

Run at commit ``79c9c37`` (``make synth``), synthesis at the SS corner with the
func SDC, LVT cells first and SLVT after them, registers kept with their names and
polarity. This run sets ``TRIGGER_COUNT``.

The whole design gives 76,784 cells (22,850 registers) and 30,076 um2, of which
18,763 um2 are the 24 macros and 11,313 um2 standard cells. At 16 trigger units the
same RTL gave 62,547 cells. The accepted range is 4 to 24 units and the plan aims at
about 85,000 cells, so ``TRIGGER_COUNT`` is set to 24, the nearest.

Cells by unit against the plan's table:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - r01
   * - lane front ends (4)
     - 10,000
     - 3,638
   * - bonding and FIFO writers (2)
     - 3,600
     - 3,220 (bonding) + 580 (both FIFOs)
   * - packet parsers (2)
     - 5,000
     - 1,225
   * - path contexts (2)
     - 9,000
     - 6,873
   * - trigger units
     - 37,600 (16 x 2,350)
     - 45,188 (24 x 1,883)
   * - trigger broadcast and collect
     - 2,000
     - 928
   * - taggers (2)
     - 12,000
     - 11,626
   * - sideband decoders (2)
     - 2,400
     - 809
   * - configuration port
     - 2,500
     - 1,125
   * - time base, OCCs, resets, top
     - 1,000
     - 1,573
   * - total
     - 86,100
     - 76,784

The tagger, with its 16-bit stamp FIFO, lands within its 6,000-cell budget, as the
design review asked. The lane front ends and parsers came out at about a third of
their estimate, since the 33-way shifter, the descrambler and the HEC check map to
a few hundred cells each.

The estimate of the synthesis tool, by ideal clocks and fan-out wires, gave a worst
slack of -68 ps and a total of -3,594 ps. That figure comes before any repair, and
the placed layout of r02 is the first timing that counts.

The specification's limits set ``cells = 170000`` for this level. That is twice the
requirements' "about 85,000 cells", so the size check would pass up to 255,000
synthesized cells. It is listed in ``signoff/pending`` under ``cells_planned``, and
the cell count of every synthesis is held to the requirements' figure in the run
table instead.
