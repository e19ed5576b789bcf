Grayling-MCRS integration notes
===============================

Grayling-MCRS is one flat hard block, grayling_mcrs, in ASAP7. It sits
between the two PCS channels and the bridge, with every signal pin on its
south edge and its supply pins on M9 over the block. These notes give what the
chip needs to place, connect, clock, reset and test it. The function and the
port behaviour are in the Grayling-MCRS specification and the Grayling-MCRS
interface document.

These notes describe release 2.2 (section Release 2.2), a new layout for a core
clock of 1562.5 MHz (640 ps) of the release 2.0 function with the REVISION register
of release 2.1 and six repairs. It is routed, filled and judged by the whole sign-off
run of a clean-clone ``make signoff`` (the README gives its verdict and commit). Pins,
their order, the die and the register map are those of release 2.1. Each figure names
the layout and the run that gave it, and the figures of earlier releases stay in
those releases' commits.

The layout is correct for a core clock of 1562.5 MHz only. The EPAM hold and the
stop timeout are counted in core cycles derived from that period (Grayling-MCRS
specification, section Sizes and margins, Cycle counts). At a slower core clock the
hold lasts longer than the deskew buffers allow: at 711.1 ps its 978 cycles are
695.5 ns, in which a held channel writes about 272 entries into its 256-entry
buffer, which overflows, drops both channels and poisons the frames in progress. At
a faster clock the hold falls below the 600 ns of skew and a lagging channel never
joins. The release 1.2 layout (commit 4c464f2) remains the block for 1406.25 MHz.

Release 2.2
-----------

Release 2.2 replaces releases 2.0 and 2.1 at the same pins, die (304.56 um by 154.44
um), pin order, layers and supply pins; only the pins' abstract and the timing views
come from the new layout. REVISION reads 0x00000300: base-layer revision 3 in bits
15:8 and metal revision 0 in bits 7:0 (Grayling-MCRS interface, section Registers,
which also gives software its reads to tell the releases apart). The repairs change
what the ports show in these cases, each now as the interface document and the
specification give it:

- CONTROL = 0 (or any change that disables every joined channel) applies at EPAM A.
  Before, it stayed pending and every later CONTROL write was answered busy.
- A bad EPAM on the lagging channel under full load no longer drops the leading
  channel, whose EPAM hold now counts from the EPAM's write.
- An rx or core reset never makes the other side of an elastic buffer read entries
  twice, which could count EPAM or header errors that the line did not send.
- A write of the value already requested to CONTROL or a CTX_CONTROL makes no change
  pending, so a driver's read-modify-write costs a rejoining channel nothing.
- A frame poisoned by a loss and dropped later by its context's disable counts in
  DROPPED_LOSS.
- core_rst_n clears STATUS bits 8 and 9 (elastic-buffer slips).

Releases 2.0 and 2.1 remain signed off at their commits (8a507b2 and 3e8f1ff) with
these faults; the README's release table says how each is rebuilt.

Release 2.0 against release 1.2
-------------------------------

What the chip sees change from release 1.2:

- core_clk runs at 1562.5 MHz and only there (above). The rx clocks, scan_clk and
  the modes are unchanged.
- The port budgets are the same absolute times: the output stream and out_ready
  320 ps, the configuration pair 300 ps, the channel inputs 0.25 ns to 1.15 ns after
  rxN_clk at the pin (Grayling-MCRS interface, section Port timing). A port register
  therefore has 640 ps less the external delay; the slack left is under Port timing
  below.
- The uncontended latency at the pins is at most 3 rxN_clk cycles plus 24 core_clk
  cycles, 23.1 ns at 640 ps (Grayling-MCRS interface, section Output stream; release
  1.2 allowed 24.8 ns). The sustained workload's bench run measured 15.8 ns (whole
  sign-off run of the clean-clone make signoff of commit 8a507b2).
- The die is 304.56 um by 154.44 um (release 1.2: 302.94 by 153.63 um), so every
  pin's coordinates change; names, order, side, layer (M5) and the supply pins on
  M9 do not. Take the coordinates from the LEF or the pin table below.
- Power and IR drop (estimates) are under Power below.

Nothing else at the pins changes: the same 393 signal pins, the register map and
the reset and scan behaviour of release 1.2.


Pins
----

Take the pins from the block's LEF, which is the reference for their layers
and coordinates. All 393 signal pins are on the south edge in this order from
the west, with the bits of every bus from bit 0 at the west.

.. list-table::
   :header-rows: 1
   :widths: 16 62 10 12

   * - Group
     - Pins, west to east
     - Count
     - Stretch of the south edge
   * - Channel 0
     - rx0_clk, rx0_rst_n, rx0_data[63:0], rx0_ctrl[7:0], rx0_uncorr
     - 75
     - 1% to 15%
   * - Channel 1
     - rx1_clk, rx1_rst_n, rx1_data[63:0], rx1_ctrl[7:0], rx1_uncorr
     - 75
     - 17% to 31%
   * - Output stream
     - core_clk, core_rst_n, out_valid, out_ready, out_data[127:0],
       out_start, out_end, out_bytes[4:0], out_error, out_llid[15:0]
     - 156
     - 34% to 78%
   * - Configuration
     - cfg_in_valid, cfg_in_ready, cfg_in_data[31:0], cfg_out_valid,
       cfg_out_ready, cfg_out_data[31:0]
     - 68
     - 80% to 92%
   * - Test
     - scan_clk, scan_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - 19
     - 93.5% to 99%

The order follows the PCS's pin order for the channels and the bridge's for
the stream and configuration, so the chip's routes to them need not cross.
Each group is spread evenly over its stretch, given as a share of the die width
from the west end. The table under Pin coordinates gives every pin's place.
Release 2.2 keeps release 2.0's die, 304.56 um by 154.44 um, and its pins' order,
side and coordinates (release 1.2: 302.94 um by 153.63 um). The 393 signal pins stand
on M5 from x = 3.036 um to 301.500 um, and the supply pins are VDD (17 shapes) and VSS
(18 shapes) on M9, from the abstract LEF of the release 2.2 layout; ``make
check-views`` found the pin table below to match it, and the table's rows are those
of release 2.0.

Port timing
-----------

The budgets are in the Grayling-MCRS interface document, section Port timing.
Every input is characterized with a BUFx2_ASAP7_75t_R driver (BUFx4_ASAP7_75t_R
for clocks) and every output with a 3 fF load. Larger loads or weaker drivers
at chip level need buffering next to the pins.

The table gives the slack that each port group leaves inside its budget in
functional mode, with setup at SS and hold at FF, each timed with the hand-off
constraints of its corner, from ``make port-timing`` on the release 2.2 layout
(commit f5112a7). The budgets are the absolute ones of the 1406.25 MHz grade, so a
port register has 640 ps less the external delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
     - Release 2.0, setup and hold (ps)
   * - rxN_data, rxN_ctrl, rxN_uncorr
     - +1,302.4
     - +196.0
     - +1,275.4, +193.9
   * - core_rst_n, rxN_rst_n
     - +315.6
     - not timed (asynchronous assertion)
     - +468.9
   * - out_ready
     - +45.9
     - +29.5
     - +55.5, +30.7
   * - out_valid, out_data, out_start, out_end, out_bytes, out_error, out_llid
     - +90.7
     - +57.1
     - +98.9, +57.1
   * - cfg_in_valid, cfg_in_data, cfg_out_ready
     - +47.3
     - +19.5
     - +50.8, +19.7
   * - cfg_in_ready, cfg_out_valid, cfg_out_data
     - +115.8
     - +66.8
     - +103.0, +71.1

The channel inputs' setup slack exceeds their internal budget because rxN_clk
reaches the input registers later than the data does. out_ready drives only the
select of the stream register (out_valid and 158 word and field bits), so its slack
is that of one buffer tree and one mux.

Pin coordinates
~~~~~~~~~~~~~~~

.. BEGIN PIN TABLE, generated by scripts/pin_table.py from the abstract LEF; do not edit

The table is generated by scripts/pin_table.py from the abstract LEF of the
routed layout of commit f5112a7. The block is 304.560 um by 154.440 um, and x
and y give the centre of each pin in micrometres from its lower left corner. The
pins are listed by edge, and along each edge from its west or south end.

================  =========  =====  =======  =====  =====
Pin               Direction  Layer  x        y      Side
================  =========  =====  =======  =====  =====
rx0_clk           input      M5     3.036    0.042  south
rx0_rst_n         input      M5     3.612    0.042  south
rx0_data[0]       input      M5     4.188    0.042  south
rx0_data[1]       input      M5     4.764    0.042  south
rx0_data[2]       input      M5     5.340    0.042  south
rx0_data[3]       input      M5     5.916    0.042  south
rx0_data[4]       input      M5     6.492    0.042  south
rx0_data[5]       input      M5     7.068    0.042  south
rx0_data[6]       input      M5     7.644    0.042  south
rx0_data[7]       input      M5     8.220    0.042  south
rx0_data[8]       input      M5     8.796    0.042  south
rx0_data[9]       input      M5     9.372    0.042  south
rx0_data[10]      input      M5     9.948    0.042  south
rx0_data[11]      input      M5     10.524   0.042  south
rx0_data[12]      input      M5     11.100   0.042  south
rx0_data[13]      input      M5     11.676   0.042  south
rx0_data[14]      input      M5     12.252   0.042  south
rx0_data[15]      input      M5     12.828   0.042  south
rx0_data[16]      input      M5     13.404   0.042  south
rx0_data[17]      input      M5     13.980   0.042  south
rx0_data[18]      input      M5     14.556   0.042  south
rx0_data[19]      input      M5     15.132   0.042  south
rx0_data[20]      input      M5     15.708   0.042  south
rx0_data[21]      input      M5     16.284   0.042  south
rx0_data[22]      input      M5     16.860   0.042  south
rx0_data[23]      input      M5     17.436   0.042  south
rx0_data[24]      input      M5     18.012   0.042  south
rx0_data[25]      input      M5     18.588   0.042  south
rx0_data[26]      input      M5     19.164   0.042  south
rx0_data[27]      input      M5     19.740   0.042  south
rx0_data[28]      input      M5     20.316   0.042  south
rx0_data[29]      input      M5     20.892   0.042  south
rx0_data[30]      input      M5     21.468   0.042  south
rx0_data[31]      input      M5     22.044   0.042  south
rx0_data[32]      input      M5     22.620   0.042  south
rx0_data[33]      input      M5     23.196   0.042  south
rx0_data[34]      input      M5     23.772   0.042  south
rx0_data[35]      input      M5     24.348   0.042  south
rx0_data[36]      input      M5     24.924   0.042  south
rx0_data[37]      input      M5     25.500   0.042  south
rx0_data[38]      input      M5     26.076   0.042  south
rx0_data[39]      input      M5     26.652   0.042  south
rx0_data[40]      input      M5     27.228   0.042  south
rx0_data[41]      input      M5     27.804   0.042  south
rx0_data[42]      input      M5     28.380   0.042  south
rx0_data[43]      input      M5     28.956   0.042  south
rx0_data[44]      input      M5     29.532   0.042  south
rx0_data[45]      input      M5     30.108   0.042  south
rx0_data[46]      input      M5     30.684   0.042  south
rx0_data[47]      input      M5     31.260   0.042  south
rx0_data[48]      input      M5     31.836   0.042  south
rx0_data[49]      input      M5     32.412   0.042  south
rx0_data[50]      input      M5     32.988   0.042  south
rx0_data[51]      input      M5     33.564   0.042  south
rx0_data[52]      input      M5     34.140   0.042  south
rx0_data[53]      input      M5     34.716   0.042  south
rx0_data[54]      input      M5     35.292   0.042  south
rx0_data[55]      input      M5     35.868   0.042  south
rx0_data[56]      input      M5     36.444   0.042  south
rx0_data[57]      input      M5     37.020   0.042  south
rx0_data[58]      input      M5     37.596   0.042  south
rx0_data[59]      input      M5     38.172   0.042  south
rx0_data[60]      input      M5     38.748   0.042  south
rx0_data[61]      input      M5     39.324   0.042  south
rx0_data[62]      input      M5     39.900   0.042  south
rx0_data[63]      input      M5     40.476   0.042  south
rx0_ctrl[0]       input      M5     41.052   0.042  south
rx0_ctrl[1]       input      M5     41.628   0.042  south
rx0_ctrl[2]       input      M5     42.204   0.042  south
rx0_ctrl[3]       input      M5     42.780   0.042  south
rx0_ctrl[4]       input      M5     43.356   0.042  south
rx0_ctrl[5]       input      M5     43.932   0.042  south
rx0_ctrl[6]       input      M5     44.508   0.042  south
rx0_ctrl[7]       input      M5     45.084   0.042  south
rx0_uncorr        input      M5     45.660   0.042  south
rx1_clk           input      M5     51.756   0.042  south
rx1_rst_n         input      M5     52.332   0.042  south
rx1_data[0]       input      M5     52.908   0.042  south
rx1_data[1]       input      M5     53.484   0.042  south
rx1_data[2]       input      M5     54.060   0.042  south
rx1_data[3]       input      M5     54.636   0.042  south
rx1_data[4]       input      M5     55.212   0.042  south
rx1_data[5]       input      M5     55.788   0.042  south
rx1_data[6]       input      M5     56.364   0.042  south
rx1_data[7]       input      M5     56.940   0.042  south
rx1_data[8]       input      M5     57.516   0.042  south
rx1_data[9]       input      M5     58.092   0.042  south
rx1_data[10]      input      M5     58.668   0.042  south
rx1_data[11]      input      M5     59.244   0.042  south
rx1_data[12]      input      M5     59.820   0.042  south
rx1_data[13]      input      M5     60.396   0.042  south
rx1_data[14]      input      M5     60.972   0.042  south
rx1_data[15]      input      M5     61.548   0.042  south
rx1_data[16]      input      M5     62.124   0.042  south
rx1_data[17]      input      M5     62.700   0.042  south
rx1_data[18]      input      M5     63.276   0.042  south
rx1_data[19]      input      M5     63.852   0.042  south
rx1_data[20]      input      M5     64.428   0.042  south
rx1_data[21]      input      M5     65.004   0.042  south
rx1_data[22]      input      M5     65.580   0.042  south
rx1_data[23]      input      M5     66.204   0.042  south
rx1_data[24]      input      M5     66.780   0.042  south
rx1_data[25]      input      M5     67.356   0.042  south
rx1_data[26]      input      M5     67.932   0.042  south
rx1_data[27]      input      M5     68.508   0.042  south
rx1_data[28]      input      M5     69.084   0.042  south
rx1_data[29]      input      M5     69.660   0.042  south
rx1_data[30]      input      M5     70.236   0.042  south
rx1_data[31]      input      M5     70.812   0.042  south
rx1_data[32]      input      M5     71.388   0.042  south
rx1_data[33]      input      M5     71.964   0.042  south
rx1_data[34]      input      M5     72.540   0.042  south
rx1_data[35]      input      M5     73.116   0.042  south
rx1_data[36]      input      M5     73.692   0.042  south
rx1_data[37]      input      M5     74.268   0.042  south
rx1_data[38]      input      M5     74.844   0.042  south
rx1_data[39]      input      M5     75.420   0.042  south
rx1_data[40]      input      M5     75.996   0.042  south
rx1_data[41]      input      M5     76.572   0.042  south
rx1_data[42]      input      M5     77.148   0.042  south
rx1_data[43]      input      M5     77.724   0.042  south
rx1_data[44]      input      M5     78.300   0.042  south
rx1_data[45]      input      M5     78.876   0.042  south
rx1_data[46]      input      M5     79.452   0.042  south
rx1_data[47]      input      M5     80.028   0.042  south
rx1_data[48]      input      M5     80.604   0.042  south
rx1_data[49]      input      M5     81.180   0.042  south
rx1_data[50]      input      M5     81.756   0.042  south
rx1_data[51]      input      M5     82.332   0.042  south
rx1_data[52]      input      M5     82.908   0.042  south
rx1_data[53]      input      M5     83.484   0.042  south
rx1_data[54]      input      M5     84.060   0.042  south
rx1_data[55]      input      M5     84.636   0.042  south
rx1_data[56]      input      M5     85.212   0.042  south
rx1_data[57]      input      M5     85.788   0.042  south
rx1_data[58]      input      M5     86.364   0.042  south
rx1_data[59]      input      M5     86.940   0.042  south
rx1_data[60]      input      M5     87.516   0.042  south
rx1_data[61]      input      M5     88.092   0.042  south
rx1_data[62]      input      M5     88.668   0.042  south
rx1_data[63]      input      M5     89.244   0.042  south
rx1_ctrl[0]       input      M5     89.820   0.042  south
rx1_ctrl[1]       input      M5     90.396   0.042  south
rx1_ctrl[2]       input      M5     90.972   0.042  south
rx1_ctrl[3]       input      M5     91.548   0.042  south
rx1_ctrl[4]       input      M5     92.124   0.042  south
rx1_ctrl[5]       input      M5     92.700   0.042  south
rx1_ctrl[6]       input      M5     93.276   0.042  south
rx1_ctrl[7]       input      M5     93.852   0.042  south
rx1_uncorr        input      M5     94.428   0.042  south
core_clk          input      M5     103.548  0.042  south
core_rst_n        input      M5     104.412  0.042  south
out_valid         output     M5     105.276  0.042  south
out_ready         input      M5     106.140  0.042  south
out_data[0]       output     M5     107.004  0.042  south
out_data[1]       output     M5     107.868  0.042  south
out_data[2]       output     M5     108.732  0.042  south
out_data[3]       output     M5     109.596  0.042  south
out_data[4]       output     M5     110.460  0.042  south
out_data[5]       output     M5     111.324  0.042  south
out_data[6]       output     M5     112.188  0.042  south
out_data[7]       output     M5     113.052  0.042  south
out_data[8]       output     M5     113.916  0.042  south
out_data[9]       output     M5     114.780  0.042  south
out_data[10]      output     M5     115.644  0.042  south
out_data[11]      output     M5     116.508  0.042  south
out_data[12]      output     M5     117.372  0.042  south
out_data[13]      output     M5     118.236  0.042  south
out_data[14]      output     M5     119.100  0.042  south
out_data[15]      output     M5     119.964  0.042  south
out_data[16]      output     M5     120.828  0.042  south
out_data[17]      output     M5     121.692  0.042  south
out_data[18]      output     M5     122.556  0.042  south
out_data[19]      output     M5     123.420  0.042  south
out_data[20]      output     M5     124.284  0.042  south
out_data[21]      output     M5     125.148  0.042  south
out_data[22]      output     M5     126.012  0.042  south
out_data[23]      output     M5     126.876  0.042  south
out_data[24]      output     M5     127.740  0.042  south
out_data[25]      output     M5     128.604  0.042  south
out_data[26]      output     M5     129.468  0.042  south
out_data[27]      output     M5     130.332  0.042  south
out_data[28]      output     M5     131.196  0.042  south
out_data[29]      output     M5     132.060  0.042  south
out_data[30]      output     M5     132.924  0.042  south
out_data[31]      output     M5     133.788  0.042  south
out_data[32]      output     M5     134.652  0.042  south
out_data[33]      output     M5     135.516  0.042  south
out_data[34]      output     M5     136.380  0.042  south
out_data[35]      output     M5     137.292  0.042  south
out_data[36]      output     M5     138.156  0.042  south
out_data[37]      output     M5     139.020  0.042  south
out_data[38]      output     M5     139.884  0.042  south
out_data[39]      output     M5     140.748  0.042  south
out_data[40]      output     M5     141.612  0.042  south
out_data[41]      output     M5     142.476  0.042  south
out_data[42]      output     M5     143.340  0.042  south
out_data[43]      output     M5     144.204  0.042  south
out_data[44]      output     M5     145.068  0.042  south
out_data[45]      output     M5     145.932  0.042  south
out_data[46]      output     M5     146.796  0.042  south
out_data[47]      output     M5     147.660  0.042  south
out_data[48]      output     M5     148.524  0.042  south
out_data[49]      output     M5     149.388  0.042  south
out_data[50]      output     M5     150.252  0.042  south
out_data[51]      output     M5     151.116  0.042  south
out_data[52]      output     M5     151.980  0.042  south
out_data[53]      output     M5     152.844  0.042  south
out_data[54]      output     M5     153.708  0.042  south
out_data[55]      output     M5     154.572  0.042  south
out_data[56]      output     M5     155.436  0.042  south
out_data[57]      output     M5     156.300  0.042  south
out_data[58]      output     M5     157.164  0.042  south
out_data[59]      output     M5     158.028  0.042  south
out_data[60]      output     M5     158.892  0.042  south
out_data[61]      output     M5     159.756  0.042  south
out_data[62]      output     M5     160.620  0.042  south
out_data[63]      output     M5     161.484  0.042  south
out_data[64]      output     M5     162.348  0.042  south
out_data[65]      output     M5     163.212  0.042  south
out_data[66]      output     M5     164.076  0.042  south
out_data[67]      output     M5     164.940  0.042  south
out_data[68]      output     M5     165.804  0.042  south
out_data[69]      output     M5     166.668  0.042  south
out_data[70]      output     M5     167.532  0.042  south
out_data[71]      output     M5     168.396  0.042  south
out_data[72]      output     M5     169.260  0.042  south
out_data[73]      output     M5     170.124  0.042  south
out_data[74]      output     M5     170.988  0.042  south
out_data[75]      output     M5     171.852  0.042  south
out_data[76]      output     M5     172.716  0.042  south
out_data[77]      output     M5     173.580  0.042  south
out_data[78]      output     M5     174.444  0.042  south
out_data[79]      output     M5     175.308  0.042  south
out_data[80]      output     M5     176.172  0.042  south
out_data[81]      output     M5     177.036  0.042  south
out_data[82]      output     M5     177.900  0.042  south
out_data[83]      output     M5     178.764  0.042  south
out_data[84]      output     M5     179.628  0.042  south
out_data[85]      output     M5     180.492  0.042  south
out_data[86]      output     M5     181.356  0.042  south
out_data[87]      output     M5     182.220  0.042  south
out_data[88]      output     M5     183.084  0.042  south
out_data[89]      output     M5     183.948  0.042  south
out_data[90]      output     M5     184.812  0.042  south
out_data[91]      output     M5     185.676  0.042  south
out_data[92]      output     M5     186.540  0.042  south
out_data[93]      output     M5     187.404  0.042  south
out_data[94]      output     M5     188.268  0.042  south
out_data[95]      output     M5     189.132  0.042  south
out_data[96]      output     M5     189.996  0.042  south
out_data[97]      output     M5     190.860  0.042  south
out_data[98]      output     M5     191.724  0.042  south
out_data[99]      output     M5     192.588  0.042  south
out_data[100]     output     M5     193.452  0.042  south
out_data[101]     output     M5     194.316  0.042  south
out_data[102]     output     M5     195.180  0.042  south
out_data[103]     output     M5     196.044  0.042  south
out_data[104]     output     M5     196.908  0.042  south
out_data[105]     output     M5     197.772  0.042  south
out_data[106]     output     M5     198.636  0.042  south
out_data[107]     output     M5     199.500  0.042  south
out_data[108]     output     M5     200.364  0.042  south
out_data[109]     output     M5     201.228  0.042  south
out_data[110]     output     M5     202.092  0.042  south
out_data[111]     output     M5     202.956  0.042  south
out_data[112]     output     M5     203.820  0.042  south
out_data[113]     output     M5     204.684  0.042  south
out_data[114]     output     M5     205.548  0.042  south
out_data[115]     output     M5     206.412  0.042  south
out_data[116]     output     M5     207.276  0.042  south
out_data[117]     output     M5     208.140  0.042  south
out_data[118]     output     M5     209.004  0.042  south
out_data[119]     output     M5     209.868  0.042  south
out_data[120]     output     M5     210.732  0.042  south
out_data[121]     output     M5     211.644  0.042  south
out_data[122]     output     M5     212.508  0.042  south
out_data[123]     output     M5     213.372  0.042  south
out_data[124]     output     M5     214.236  0.042  south
out_data[125]     output     M5     215.100  0.042  south
out_data[126]     output     M5     215.964  0.042  south
out_data[127]     output     M5     216.828  0.042  south
out_start         output     M5     217.692  0.042  south
out_end           output     M5     218.556  0.042  south
out_bytes[0]      output     M5     219.420  0.042  south
out_bytes[1]      output     M5     220.284  0.042  south
out_bytes[2]      output     M5     221.148  0.042  south
out_bytes[3]      output     M5     222.012  0.042  south
out_bytes[4]      output     M5     222.876  0.042  south
out_error         output     M5     223.740  0.042  south
out_llid[0]       output     M5     224.604  0.042  south
out_llid[1]       output     M5     225.468  0.042  south
out_llid[2]       output     M5     226.332  0.042  south
out_llid[3]       output     M5     227.196  0.042  south
out_llid[4]       output     M5     228.060  0.042  south
out_llid[5]       output     M5     228.924  0.042  south
out_llid[6]       output     M5     229.788  0.042  south
out_llid[7]       output     M5     230.652  0.042  south
out_llid[8]       output     M5     231.516  0.042  south
out_llid[9]       output     M5     232.380  0.042  south
out_llid[10]      output     M5     233.244  0.042  south
out_llid[11]      output     M5     234.108  0.042  south
out_llid[12]      output     M5     234.972  0.042  south
out_llid[13]      output     M5     235.836  0.042  south
out_llid[14]      output     M5     236.700  0.042  south
out_llid[15]      output     M5     237.564  0.042  south
cfg_in_valid      input      M5     243.660  0.042  south
cfg_in_ready      output     M5     244.188  0.042  south
cfg_in_data[0]    input      M5     244.716  0.042  south
cfg_in_data[1]    input      M5     245.292  0.042  south
cfg_in_data[2]    input      M5     245.820  0.042  south
cfg_in_data[3]    input      M5     246.396  0.042  south
cfg_in_data[4]    input      M5     246.924  0.042  south
cfg_in_data[5]    input      M5     247.452  0.042  south
cfg_in_data[6]    input      M5     248.028  0.042  south
cfg_in_data[7]    input      M5     248.556  0.042  south
cfg_in_data[8]    input      M5     249.084  0.042  south
cfg_in_data[9]    input      M5     249.660  0.042  south
cfg_in_data[10]   input      M5     250.188  0.042  south
cfg_in_data[11]   input      M5     250.716  0.042  south
cfg_in_data[12]   input      M5     251.292  0.042  south
cfg_in_data[13]   input      M5     251.820  0.042  south
cfg_in_data[14]   input      M5     252.396  0.042  south
cfg_in_data[15]   input      M5     252.924  0.042  south
cfg_in_data[16]   input      M5     253.452  0.042  south
cfg_in_data[17]   input      M5     254.028  0.042  south
cfg_in_data[18]   input      M5     254.556  0.042  south
cfg_in_data[19]   input      M5     255.084  0.042  south
cfg_in_data[20]   input      M5     255.660  0.042  south
cfg_in_data[21]   input      M5     256.188  0.042  south
cfg_in_data[22]   input      M5     256.716  0.042  south
cfg_in_data[23]   input      M5     257.292  0.042  south
cfg_in_data[24]   input      M5     257.820  0.042  south
cfg_in_data[25]   input      M5     258.396  0.042  south
cfg_in_data[26]   input      M5     258.924  0.042  south
cfg_in_data[27]   input      M5     259.452  0.042  south
cfg_in_data[28]   input      M5     260.028  0.042  south
cfg_in_data[29]   input      M5     260.556  0.042  south
cfg_in_data[30]   input      M5     261.084  0.042  south
cfg_in_data[31]   input      M5     261.660  0.042  south
cfg_out_valid     output     M5     262.188  0.042  south
cfg_out_ready     input      M5     262.716  0.042  south
cfg_out_data[0]   output     M5     263.292  0.042  south
cfg_out_data[1]   output     M5     263.820  0.042  south
cfg_out_data[2]   output     M5     264.396  0.042  south
cfg_out_data[3]   output     M5     264.924  0.042  south
cfg_out_data[4]   output     M5     265.452  0.042  south
cfg_out_data[5]   output     M5     266.028  0.042  south
cfg_out_data[6]   output     M5     266.556  0.042  south
cfg_out_data[7]   output     M5     267.084  0.042  south
cfg_out_data[8]   output     M5     267.660  0.042  south
cfg_out_data[9]   output     M5     268.188  0.042  south
cfg_out_data[10]  output     M5     268.764  0.042  south
cfg_out_data[11]  output     M5     269.292  0.042  south
cfg_out_data[12]  output     M5     269.820  0.042  south
cfg_out_data[13]  output     M5     270.396  0.042  south
cfg_out_data[14]  output     M5     270.924  0.042  south
cfg_out_data[15]  output     M5     271.452  0.042  south
cfg_out_data[16]  output     M5     272.028  0.042  south
cfg_out_data[17]  output     M5     272.556  0.042  south
cfg_out_data[18]  output     M5     273.084  0.042  south
cfg_out_data[19]  output     M5     273.660  0.042  south
cfg_out_data[20]  output     M5     274.188  0.042  south
cfg_out_data[21]  output     M5     274.764  0.042  south
cfg_out_data[22]  output     M5     275.292  0.042  south
cfg_out_data[23]  output     M5     275.820  0.042  south
cfg_out_data[24]  output     M5     276.396  0.042  south
cfg_out_data[25]  output     M5     276.924  0.042  south
cfg_out_data[26]  output     M5     277.452  0.042  south
cfg_out_data[27]  output     M5     278.028  0.042  south
cfg_out_data[28]  output     M5     278.556  0.042  south
cfg_out_data[29]  output     M5     279.084  0.042  south
cfg_out_data[30]  output     M5     279.660  0.042  south
cfg_out_data[31]  output     M5     280.188  0.042  south
scan_clk          input      M5     284.748  0.042  south
scan_mode         input      M5     285.708  0.042  south
scan_en           input      M5     286.620  0.042  south
scan_in[0]        input      M5     287.532  0.042  south
scan_in[1]        input      M5     288.492  0.042  south
scan_in[2]        input      M5     289.404  0.042  south
scan_in[3]        input      M5     290.364  0.042  south
scan_in[4]        input      M5     291.276  0.042  south
scan_in[5]        input      M5     292.188  0.042  south
scan_in[6]        input      M5     293.148  0.042  south
scan_in[7]        input      M5     294.060  0.042  south
scan_out[0]       output     M5     295.020  0.042  south
scan_out[1]       output     M5     295.932  0.042  south
scan_out[2]       output     M5     296.844  0.042  south
scan_out[3]       output     M5     297.804  0.042  south
scan_out[4]       output     M5     298.716  0.042  south
scan_out[5]       output     M5     299.676  0.042  south
scan_out[6]       output     M5     300.588  0.042  south
scan_out[7]       output     M5     301.500  0.042  south
================  =========  =====  =======  =====  =====

Each supply pin is a set of stripes, given here by count, width and extent.

===  ======  =====  =======  =====  ================  ================
Pin  Use     Layer  Stripes  Width  x of the centres  y
===  ======  =====  =======  =====  ================  ================
VDD  power   M9     17       1.600  8.760 to 285.240  2.151 to 152.289
VSS  ground  M9     18       1.600  6.160 to 299.920  2.151 to 152.289
===  ======  =====  =======  =====  ================  ================

.. END PIN TABLE


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Source
     - Notes
   * - core_clk
     - ONU PLL, 1562.5 MHz
     - Also the bridge's clock. The stream and configuration budgets count
       from the mean arrival of core_clk at the block's port registers, so
       the chip's tree must reach the bridge's registers balanced with the
       block's own insertion, which is at most 380 ps.
   * - rx0_clk
     - PCS channel 0, 390.625 MHz ±100 ppm
     - Arrives with the channel's quanta, which are valid from 250 ps to
       1,150 ps after rx0_clk at the block's pin. The chip must route the
       clock and data with delays matched closely enough to keep that window.
   * - rx1_clk
     - PCS channel 1, as rx0_clk
     - As rx0_clk, for channel 1.
   * - scan_clk
     - tester, 100 MHz
     - Used in scan shift only, where it clocks all three trees through their
       root muxes as one domain under the same limits.

The block's own trees were measured with ``make check-clocks`` on the release 2.2
layout (commit f5112a7). Insertion is the latest arrival at a register or macro
clock pin, and skew is the latest minus the earliest arrival over the domain. The
limits are 380 ps and 60 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Insertion (ps)
     - Skew (ps)
     - Release 2.0 insertion and skew (ps)
   * - core_clk
     - func
     - SS
     - 306.8
     - 34.9
     - 301.1, 28.4
   * - rx0_clk
     - func
     - SS
     - 141.8
     - 4.3
     - 141.3, 3.3
   * - rx1_clk
     - func
     - SS
     - 127.3
     - 2.8
     - 127.0, 3.1
   * - scan_clk
     - shift
     - SS
     - 321.1
     - 39.5
     - 306.4, 28.4
   * - scan_clk
     - shift
     - FF
     - 205.6
     - 36.6
     - 197.7, 29.0

The trees aim at 360 ps in every domain at SS, which leaves room for a metal-only
ECO and for the chip's own tree, and meet it with 38.9 ps to spare at the worst,
scan_clk in shift. The cells that carry the clocks are SLVT, and the 14 SRAM clock
pins are clocked with their neighbouring leaves' flops (285.8 to 295.1 ps at SS in
func), neither early nor late (Grayling-MCRS specification, section Clock trees).

The three functional clocks are asynchronous to each other, and the block
synchronizes every crossing inside itself. At chip level they form three
asynchronous clock groups, and no path between them needs timing. The bridge
and the configuration master run on core_clk and connect to the block without
synchronizers.

In functional mode scan_mode and scan_en are held low. In scan shift both are
high, and the block's root muxes hand all three of its trees to scan_clk.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Domain
     - Notes
   * - core_rst_n
     - core_clk
     - Also resets the bridge's stream interface and the configuration master,
       because a frame or register packet cut by this reset is not resumed.
       out_valid, cfg_in_ready and cfg_out_valid go low as it asserts. After
       it, every register holds its reset value and software must configure
       the block again.
   * - rx0_rst_n
     - rx0_clk
     - Resets channel 0 only. The PCS asserts it when the channel loses lock.
   * - rx1_rst_n
     - rx1_clk
     - Resets channel 1 only. The PCS asserts it when the channel loses lock.

Every reset is active low, may be asserted at any time without reference to a
clock, and is released through a synchronizer inside the block, so the chip
needs no reset synchronizer of its own for them. Each must be held low for at
least 62 ns with all three functional clocks running. The Grayling-MCRS
specification, section Resets, derives that length. If the PCS stops rxN_clk,
rxN_rst_n must stay low until the clock runs again and then for another
62 ns. The resets may be released in any order.


Power
-----

The block's supply pins are on M9, which carries its power mesh together with
M8. Signal routing inside the block uses M1 to M7. The block takes every layer
up to M9, so chip-level routes go around it.

The static IR drop limit of 3% per rail is met inside the block alone, from
its M9 pins down to the cells. Because the block is one level, that 3% is its
whole share, and the chip's grid must keep its own drop to the block's pins
within whatever remains of the chip's budget. The 14 macros draw 31 mW in the
analysis. The logic's power comes from the activity of the sustained workload.

The whole sign-off run of the release 2.2 layout (commit f5112a7) measured a static
drop of 2.24% on VDD and 1.62% on VSS, worst at the descriptor macros on the east
edge, with the block's M9 pin shapes of each rail (VDD 17, VSS 18) taken as ideal
supplies. The block draws 126.5 mW in that run, on the sustained workload at TT
with core_clk at 640 ps (release 2.0: 126.2 mW, 2.24% and 1.62%). Both figures are
estimates, because the SRAMs' power is the fixed figure above.


Estimates
---------

The SRAM macros have typical-only timing views and fixed power figures. Every
timing figure of a path that starts or ends at a macro (the bank, deskew and
descriptor reads and writes, and the 14 macro clock pins' setup and hold), the
block's power and its IR drop are therefore estimates. The sign-off constraints
put a 10% derate on the macros' arcs in each direction for that reason. The
figures of the port timing table above and of the Gray-bus table do not pass
through a macro and are not estimates. The clock tree figures include the macro
clock pins, whose loads come from the typical views.


Scan
----

The block has eight scan chains, shifted by scan_clk at 100 MHz with the
tester's inputs and strobes 2 ns from scan_clk at the block's registers.

=====  ========  ==================  ==================  ==================
Chain  Domain    Flops, release 2.2  scan_out, 2.2       Flops, release 2.0
=====  ========  ==================  ==================  ==================
0      core_clk  3,441               inverted            3,430
1      core_clk  3,441               inverted            3,430
2      core_clk  3,441               inverted            3,430
3      core_clk  3,441               inverted            3,430
4      core_clk  3,441               inverted            3,430
5      core_clk  3,441               inverted            3,431
6      rx0_clk   671                 inverted            671
7      rx1_clk   671                 inverted            671
=====  ========  ==================  ==================  ==================

Chain k runs from scan_in[k] to scan_out[k]. The scan flops have only an
inverted output, so each flop inverts, and a chain of an odd number of flops
gives scan_in inverted at scan_out. The lengths and the inversion at each flop
come from the stitched netlist of the release 2.2 layout (21,988 flops,
commit f5112a7), and its scan shift simulation (``make scan-shift``) passes through
all eight chains. The chains are stitched by location after the first placement and
again by clock leaf after the trees, so the flops of one leaf follow each other.
Release 2.2 is a new layout, and the tester's patterns must be generated from its
netlist.

Only shift mode is timed. Synchronizer flops and the 68 spare flops are not on
the chains, and in shift mode the block holds its synchronized resets released,
its SRAMs idle and its clock gates open. In the RTL scan_out is tied low, and the
chains exist only in the netlist.

In shift mode scan_clk is one clock domain over the three trees, held to the same
380 ps of insertion and 60 ps of skew as the functional clocks. It enters at the east
end, one SLVT BUFx12f drives it to the core root mux, which stands half way between
the core_clk and scan_clk pins, and a line driver and a short chain of BUFx2 before each
rx root mux bring the rx trees into the core tree's window. The chip's tester clock
needs no balancing of its own.


Spare cells
-----------

The core carries 68 spare-cell groups for metal-only ECOs, 748 cells in all, about
1% of the routed logic cells (76,912 in release 2.2, by ``make check-outline``).
Each group holds two NAND2x1, two NOR2x1, two INVx2, a BUFx2, an AO22x1 (which makes
a 2:1 mux with one of the group's inverters, since the kit has no mux cell) and an
SDFHx1, with a TIEHIx1 and a TIELOx1 that tie every input. The gates and tie cells
are dont_touch. The spare flop is clocked from the core tree with D, SI and SE tied
low, so it is timed and on no scan chain. Every instance is named
``spare_<nn>_<kind><n>`` (for example ``spare_07_nand0``, ``spare_07_flop0``,
``spare_07_tielo``) and the tie nets ``spare_<nn>_hi`` and ``spare_<nn>_lo``. The
final stage writes ``spares.tsv`` with each group's centre in um and its cells, so
that an ECO script can pick the nearest group by name and place.

From release 2.0 the groups follow the logic. The globally placed logic cells on free
rows are cut in two across the longer side of their region until 68 parts of equal
count remain, and each group stands at the median of its part, on the nearest free
row stretch, off the SRAM pin channels and the macro halos. In release 1.1 and 1.2
they stood on an even grid, and the north-east groups lay where there is almost no
logic. ``make spare-reach`` counts the logic cells whose centre lies within 20 um of
each group and fails under 500 or on a wrong group count. The layout picture draws
that reach as a ring around each group.

.. list-table::
   :header-rows: 1

   * - Layout
     - Logic cells within 20 um of a group, least / median / most
     - Groups under 500
   * - Release 2.2, commit f5112a7
     - 1,974 / 3,689 / 5,813
     - none
   * - Release 2.0, commit 19787a9
     - 2,174 / 3,785 / 5,687
     - none
   * - Release 1.1 (grid)
     - 0 / 3,140 / 5,723
     - 7 (groups 14, 15, 31, 64 to 67)

Logic in the upper parts of the SRAM pin channels lies more than 20 um from any
group.

Hand-off views
--------------

The release 2.2 views are built by ``make views`` into ``build/views``, and the
command rewrites the pin table of these notes from its LEF. The views of earlier
releases are built in clean clones of their commits. The views' figures rest on
typical-only SRAM models and are estimates where the SRAMs take part. The die is
304.56 um by 154.44 um (47,036 um2, within the grade's goal of 47,100 um2), with the
core 2.16 um inside it (``make check-outline`` on the release 2.2 layout, the
outline that the Grayling-MCRS specification, section Die, derives).

==========  ==================================================================
View        Contents
==========  ==================================================================
GDS         routed layout with the macros merged
LEF         abstract with pins, blockages and the supply pins on M9
Liberty     timing model of the block in functional mode, one file for SS and
            one for FF, each written with its corner alone and without the
            block's own port drivers
netlist     routed Verilog netlist with the scan chains stitched
SPEF        parasitics extracted from the routed layout
SDC         functional and shift constraints for SS and for FF
            (grayling_mcrs_func_slow.sdc and so on), the project's with the
            mean clock arrivals at the port registers written as numbers, and
            a reason for each exception
==========  ==================================================================

``make check-views`` reads each
hand-off SDC in a fresh timing session and requires the same endpoints and slacks as
the project's constraints, and fails on any unconstrained endpoint that the
constraints do not name with a reason, except inputs whose every arc the mode's case
analysis disables and outputs of combinational cells whose nets have no load. It compares the two Liberty views arc by arc: both must hold the
same arcs, and each clock-to-output, clock insertion, minimum period and minimum
pulse width of the FF view must be at most 0.75 of the SS view's. On the release
2.2 layout the worst of its 804 arcs is 0.737, the minimum period of core_clk
(436.9 ps at FF against 593.0 ps at SS); release 2.0's worst was 0.720.
On release 1.1 a FF view written in a session with both corners loaded took
the SS minimum period of every clock (core_clk 681.8 ps where its own corner gives
457.4) and failed it; its other arcs were its own corner's. The check holds the
LEF's pins to the interface document and to the pin table above, and runs a
chip-level trial. On release 2.2 every part passed: 76 unconstrained endpoints in
func and 109 in shift, each named in the constraints, blocked by the mode's
constants, or an output of a combinational cell that drives nothing (one, a full
adder's SN left unloaded by the optimizer's logic rebuilding), no slack differing
between the hand-off and project constraints, and the trial routed all 393 signal
pins with no router marker.

The abstract blocks every layer that the block uses over its whole outline, except
where a pin must be reached. Each signal pin on M5 at the south edge sits in a notch
of the M5 obstruction that opens onto the edge and keeps 0.072 um, the M5 spacing to
a wide shape, on both sides and beyond the pin's end. Each M9 supply strap has a
1.0 um channel on each side over the full height of the block, and nothing above M9 is
obstructed. Where a block wire lies closer to a pin than that (in release 1.1 and
1.2 a wire of cfg_out_data[22] ran 0.024 um west of cfg_out_data[2]; the abstracts
from release 2.0 on were not searched for such cases beyond the trial), the notch stops at
the wire and the obstruction beside it
carries DESIGNRULEWIDTH, which the top's router must honour. Inside a notch the top
should keep to the pin's own footprint. The chip-level trial places the abstract as
a fixed macro in a small top and routes every signal pin to a pin on the top's south
edge; it fails on any router DRC marker, unrouted or open net, wire within the
spacing of the block's obstructions, or pin without access.

The Gray-bus table, written by ``make check-gray``, goes with them and names the
layout that it was timed on. It gives every Gray pointer's worst delay and bit
spread at both corners against the limits of 500 ps and 150 ps. On the release 2.2
layout the worst delay is 160.3 ps, on the write pointer of elastic buffer 1, and the
largest spread 24.8 ps, on the write pointer of elastic buffer 0, both at SS
(release 2.0: 157.7 ps and 28.3 ps).
