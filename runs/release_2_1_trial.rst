Release 2.1 trial on the release 2.0 layout
===========================================

Release 2.1 adds the read-only REVISION register at 0x00E in metal only, with the
spare cells of the release 2.0 layout. Before planning where the decode joins the
register block, we timed the connection points on the release 2.0 database and
listed the spare groups within reach.

Base
----

The base is ``build/flow/final.def`` as make builds it from the unchanged tree (release
2.0, layout of commit 19787a9). Its SHA-256 is 98414d58f5880a02...44a2f2, the figure of
the release 2.0 record, and the ECO stage checks it (``eco/config.mk``).

Slack at the connection points
------------------------------

``scripts/revision_slack.tcl`` read the routed netlist and SPEF of that build in
OpenROAD's ``sta``, one corner a session: func at SS, func at FF and shift at FF.
For each register output it gives the worst path through the pin, and for each
endpoint the worst path from a register. Worst figures of each group, in ps:

.. list-table::
   :header-rows: 1

   * - Connection point
     - Setup, func SS
     - Hold, func FF
     - Hold, shift FF
   * - request_address_q[5:0] outputs
     - +68.7 (bit 0, into lookup_control_q[2])
     - +15.9 (bit 2, its scan hop)
     - +15.9 (bit 2, its scan hop)
   * - request_address_q[15:6] outputs
     - +130.7 (bit 10, into lookup_basic_q[4])
     - +24.8 (bit 12, its scan hop)
     - +24.8
   * - lookup_found_q output (the found flag)
     - +128.1 (through the write decision into counter_q[5][24])
     - +18.6 (its scan hop)
     - +18.6
   * - lookup_basic_q[9:0] outputs (the reads that gain a gate)
     - +328.9 (bit 7)
     - +24.8 (bit 9, its scan hop)
     - +24.8
   * - out_data_q[25:24] D (status)
     - +181.3 (from the core reset synchronizer)
     - +39.3
     - +39.3
   * - response_data_q[9:0] D (read data)
     - +98.3 (bit 1, from the core reset synchronizer)
     - +48.4
     - +48.4

The worst hold of every register output is its scan hop (QN into the next flop's
SI), and it is the same in both modes at FF. A tap only adds load to such a net,
which delays the hop and cannot lessen its hold slack. The read paths from the basic
value have over 320 ps to spare, the found flag 128 ps.

Spare groups within reach
-------------------------

Release 2.0 uses no spare, so every group has its nine logic cells free (two
NAND2x1, two NOR2x1, two INVx2, a BUFx2, an AO22x1 and an SDFHx1). Distances are from
the group's centre (``build/flow/spares.tsv``) to the low address, found and basic
flops near (98, 18) um and to the high address flops near (114, 3) um.

==============  ==============  ==============
Group           To (98, 18) um  To (114, 3) um
==============  ==============  ==============
08              0.9             21.2
09              12.3            10.7
10              12.2            33.3
11              14.5            27.1
12              24.0            9.5
13              35.8            20.5
14              22.7            24.1
05              21.2            39.3
07              23.1            44.6
26              24.7            39.4
25              25.0            45.5
15              31.6            27.8
==============  ==============  ==============

Decision
--------

The hit is registered in a spare flop at the end of the lookup stage and used in the
commit stage. The flop loads every cycle from the held request_address_q, so in the
commit stage it holds the decode of the request being answered. The decode then has
a whole cycle from request_address_q (640 ps less clock-to-output, setup and 19.2 ps
of uncertainty) for six levels of x1 gates between groups 10 to 30 um apart. In the
commit stage the found flag, with 128.1 ps, pays the spare flop's clock-to-output and
a NAND2 and an inverter; the value bits have over 320 ps for the same two gates. A
two-cycle path from request_address_q instead would need a multicycle exception
inside core_clk with its proof, and would put the compare on the commit stage's
paths.

Only the value's one-bits (0 and 9) and the free count's bits (1 to 8, which a
REVISION lookup loads because 0x00E shares bits 2:0 with FREE_BLOCKS) get a gate,
and the found flag gets one. A write found by the REVISION decode writes nothing,
since no basic register is written at bits 2:0 = 6.
