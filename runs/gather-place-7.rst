gather-place-7: the gather's m5 grid set by the SRAM column pitch
=================================================================

gather-eco-1 stayed open on static IR drop, 1.36% on VDD and 1.40% on VSS against the gather's 1.0%, at
column 2's group-1 SRAM. Each SRAM draws 5.7 mW at the workload (8.1 mA) through 28 m4 rails a net. The
m5 straps ran at the platform's 10.8 um over the whole core, macros included, while the SRAM columns stand
38.877 um apart, so each column met the straps at another phase. Column 2's SRAMs got one VDD pair, 6 um
from their west edge, and every rail fed its current along m4 to that strap and up through the five
m5-to-m6 vias on it:

.. code-block:: text

   M5,119.8320,12.2370,M6,119.8320,12.2370,1.968e-03
   M5,119.8320,6.8370,M6,119.8320,6.8370,1.962e-03
   M5,119.8320,17.6370,M6,119.8320,17.6370,1.944e-03

Columns 0 and 5, with their one pair near the middle, read 0.82%, and columns 1, 4 and 6, with two pairs,
about 1.0%. Standard cells read up to 1.12% in the channels beside columns 1 to 4. There a strap
pair fell inside the SRAM's 1.08 um placement halo, which takes no via stack, and the rails beside the SRAM
were fed from a stack 8 to 11 um away. The worst of them was column 3's group-0 SRAM clock buffer,
``clkbuf_macro_610921``, whose rail carried 44 uA from the stack at x = 141.4 um.

Fix. The m5 straps now run at a quarter of the column pitch (9.719 um, offset 4.842 um), which puts one pair
0.12 um outside each SRAM's west halo, one 0.13 um outside its east halo and one in the middle of each
channel, the same in every column. Over each SRAM the macro grid has four pairs of its own at 4.32 um,
joined to the SRAM's m4 pins and to the m6 straps, and the core straps give way there. The m6 straps and
pins are as before, so the top still joins the gather's m6 pins from m9 down. The via stacks from m2 to m5
rise from 3,359 to 3,604 a net, and the grid stage's count of joins it could not make (PDN-0110) falls from
112 to 8.

The candidates were compared on gather-eco-1's routed database, with the grid drawn again and the instance
powers of that database's sign-off run, fed at the m6 pins (the grid as built read 1.36% on VDD there,
as in sign-off):

.. code-block:: text

   m5 core straps         straps over each SRAM   VDD     VSS     worst node
   10.8 um, offset 0.3    none                    1.36%   1.40%   column 2 group-1 SRAM (sign-off)
   10.8 um, offset 0.3    8 pairs at 2.16 um      1.12%           cells beside column 3 group 0
   10.8 um, offset 0.3    4 pairs at 4.32 um      1.12%           cells beside column 3 group 0
   9.719 um, offset 5.404 4 pairs at 4.32 um      1.28%   1.33%   cells beside column 4, pairs in the halo
   9.719 um, offset 4.842 4 pairs at 4.32 um      0.56%   0.58%   SRAMs, and cells at the die's west edge

With eight pairs over each SRAM the SRAMs read 0.36%, but the cells beside them did not change, so four pairs
were kept, which leave more of m5 over the SRAMs to the router.

Placement. The floorplan, SRAM and pin stages ran again and gave the same outline, SRAM places and pins as
gather-place-6, compared pin by pin. Global and detailed placement (THREADS=4) took 13 minutes:

.. code-block:: text

   figure                 gather-place-6   gather-place-7
   cells                  47,010           47,063
   utilization            47.4%            47.42%
   setup WNS (ideal)      +0.3 ps          -2.1 ps
   setup TNS              0                -2.6 ps
   hold WNS               +17.4 ps         +16.3 ps

The drop of the routed gather is judged by sign-off on gather-route-4, which routes this placement. The
figures above rest on gather-eco-1's wires and activity, and the SRAM power is the specification's 2.5 mW
on top of its typical-only Liberty, so they are estimates.
