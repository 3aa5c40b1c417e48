top-place-13: the crossbar's select a cycle after the grant
===========================================================

Every worst setup path of top-route-5 and of the three routed repairs after it (top-eco-2, -3 and -4)
runs from a lane's ``head_request`` through the round-robin arbiter, the grant and the one-hot select
of eight lanes' requests into ``u_crossbar``'s ``req_data``. The last repair stalled at -125.9 ps with
916 ps of data on long wires from the west band. The RTL change kept beside this record
(``runs/top-place-13.patch``, made with ``git diff`` on rtl/ against commit fe73d96) therefore registers the
grant and selects the granted request in the next cycle, from a copy of each lane's queue head. The
pull issue passes a pull return straight to its pull register when no joined fragment waits ahead of
it, so a merged pair's second pull still leaves by cycle 14.

Both designs were placed with ``make place-frx_top PARTITION_VIEWS=placed THREADS=3``, side by side,
on the same placed partitions (context and gather at flow commit fe73d96). The base is commit fe73d96
and the retimed design the same commit with that patch applied. Clocks are ideal, as in every placement run.

The base's detailed placement stopped, so its figures are those of its global placement. They come
from the stage's log and from an OpenROAD session that read its ``3_1_global_place.odb`` with the
stage's libraries, constraints and placement parasitics. The retimed design is given at the same point
and after detailed placement, where its figures are the stage's own reports.

.. code-block:: text

   base      [INFO DPL-0034] Detailed placement failed on the following 1 instances:
             [INFO DPL-0035]  u_crossbar/req_data\[702\]$_DFF_P_
             [ERROR DPL-0036] Detailed placement failed.
   retimed   Total Placement Failures: 0, max displacement 42.8 u
             setup_wns_ps -85.2, setup_tns_ps -139.6, hold_wns_ps 18.1

   slack    depth startpoint                                      endpoint
   base, global placement
   0.6      4     u_context_2/scan_out[6]                         scan_out[46]
   8.8      15    g_pull[5].u_pull_issue/handle_room$_SDFF_PN1_/QN  u_crossbar/req_data[571]$_DFF_P_/D
   16.5     13    u_merge/pending[5]$_SDFF_PN0_/QN                u_crossbar/req_data[61]$_DFF_P_/D
   retimed, global placement
   92.2     9     u_crossbar/last_grant[52]$_SDFF_PN0_/QN         u_crossbar/req_data[736]$_DFF_P_/D
   4.6      17    g_lane[4].u_queue.head_request[1]$_SDFFE_PN0P_/QN  u_merge/pending[5]$_SDFF_PN0_/D
   retimed, detailed placement (reports/worst_paths.rpt)
   -85.2    7     g_pull[4].u_pull_issue/pull_data[30]$_DFF_P_/QN  pull_data[270]
   -6.6     14    g_pull[6].u_pull_issue/read_select[15]$_SDFFE_PN0P_/QN  g_pull[6].u_pull_issue/pull_data[59]$_DFF_P_/D
   5.7      17    g_lane[4].u_queue.head_request[1]$_SDFFE_PN0P_/QN  u_merge/pending[5]$_SDFF_PN0_/D

The request into the crossbar gains 83 ps and loses six cells of depth, since the arbiter has left its
cycle. The grant cycle's worst path is now the grant of a merged request into the merge stage's
``pending`` register (depth 17, +4.6 ps), and not the lane queue's pop, its clock gate enable or the
credit count. The queue's head gate enable reads +29.3 ps and its count +22.4 ps, where the base read
+70.0 and +40.9 ps, and the credit count +174.0 ps. The west band holds 1,239 more flops, and the
floorplan widens it from 73.01 to 76.95 um, which takes the die to 456.03 x 268.38 um (1.70:1).

After detailed placement the eight failing endpoints are all in the pull issue. The pull registers
moved east, to a mean of 42.0 um from the west edge against 10.2 um in the base, and the 355-ps
output budget of ``pull_data`` is missed by 85.2 ps through four buffer stages (an INVx3 of 148 ps
among them) and an output buffer of 140 ps. The pull register now also reads the west band's return
register, which draws it toward the return lanes. The same RTL without the return bypass, placed the same way, keeps the pull registers
at 15.1 um with ``pull_data`` at +15.1 ps, but misses by 53.6 ps on five endpoints from the handle
queue's read select into ``g_pull[4]``'s pull register, and its request into the crossbar reads
+104.9 ps. Without the bypass a merged pair's second pull leaves in cycle 15 against the interface's
14 (``test=windows`` fails).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base (fe73d96)
     - retimed (patch)
   * - synthesized cells, scan flops
     - 61,344, 21,211
     - 65,117, 22,450
   * - die (um), west band
     - 452.30 x 266.49, 73.01 um
     - 456.03 x 268.38, 76.95 um
   * - placed cells, flops and gates (global placement)
     - 65,295, 21,548
     - 69,335, 22,795
   * - cell area, utilization
     - 12,142.0 um2, 70.43%
     - 12,812.6 um2, 69.91%
   * - density overflow, lowest routing congestion
     - 0.194, 1.1472
     - 0.194, 1.1492
   * - setup WNS / TNS / failing endpoints, global placement
     - +0.6 ps / 0 / 0
     - +0.1 ps / 0 / 0
   * - worst request into ``req_data``, depth
     - +8.8 ps, 15
     - +92.2 ps, 9
   * - worst grant-cycle path, depth
     - +8.8 ps, 15 (into ``req_data``)
     - +4.6 ps, 17 (into ``pending``)
   * - ``pull_data`` outputs, pull register inputs
     - +210.9 ps, +74.1 ps
     - +0.1 ps, +4.4 ps
   * - detailed placement
     - failed (DPL-0036)
     - -85.2 ps / -139.6 ps / 8, hold +18.1 ps

.. image:: top-place-13.png
   :width: 500

Not run: the tree, route and sign-off stages on either placement, so the real clocks, whose uncommon
paths cost about 50 ps in top-eco-4, are not in these figures. The base has no detailed placement to
compare. The placed partitions stand in for the routed views. No bench run fills a port's handle
queue, so the room of 10 entries is not exercised: every run of the bench also passes with the room
flag set at 14 entries, which would let the queue overflow.
