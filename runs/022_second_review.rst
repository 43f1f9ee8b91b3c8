Run 022: the second review's RTL changes on the frozen outline
==============================================================

The second review of the plan brought six cases (design review, rows 28 to 33). Four changed the RTL: the link
inputs rejoin after a gap and mark a lost link, the merge nodes hold input 1's hit behind a marker on input 0, the
link inputs and merge FIFOs drop markers behind later words and the distributor opens two buckets a cycle, and the
``clk`` reset is asserted through its synchroniser. Synthesis went from 34,294 to 35,233 cells (10,012 registers),
0.4% more cell area, and the layout was rebuilt on the frozen outline with the unchanged flow.

The flow's report of the final database gave setup +0.252 ns at ss and hold +0.097 ns at ff, with no slew or
capacitance miss and no routing violation. The worst path is still the row cells' offset adder. The whole sign-off
(``signoff run --record``) then failed on two items::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cluster_ready
    FAIL  rtl          5 of 6 items passed
            fail registers: 65 of 10009 registers' next states differ from the RTL: u_distributor.entry_overflow[0],
            ... and 60 more
    SIGNOFF FAIL lomnica_clu-base (not signed off): 27 passed; failed: rtl, electrical

Timing repair after the tree had removed the buffer that ``buffer_ports`` put behind ``cluster_ready`` (1,343
buffers were removed in that step) and rebuffered the port's loads, leaving one gate on the port net. The flow now
holds the net from each port to its port buffer as ``dont_touch`` during every repair. A first try held every port
net, which also froze ``scan_en``'s tree and the long scan port wires and left 5.7 ns slews there (setup -2.68 ns), so
only the nets whose one other pin is an ``input*`` or ``output*`` buffer are held.

The distributor's 64 overflow flags had become a one-bit unpacked array with a reset. The sign-off's reading of the
RTL numbered them from the other end of the array and paired each flag with the wrong register of the netlist, so all
64 and ``offer_overflow``, which reads them, differed. They are now a packed vector, which every tool names alike;
synthesis gives the same 35,233 cells. The gate-level runs of the bench, which do not pair registers by name,
passed on both netlists.

The rest passed, among them slack (setup +0.385 ns at ss, hold +0.091 ns at ff), clocks, crossings with ``rst_n`` now
a synchroniser input, IR drop (11.3 mV), DRC and LVS. Coverage was 99.5% of lines and 99.4% of branches, and the
mutant check caught 28 of 30 and 17 of 20. One of the four survivors held bit 9 of a counter that no run reached,
and the bench now drives link 2's sequence errors past 512. An earlier run of the function checks alone had left
link 0's lost flag and bit 9 of the queue-drop counter unreached too, and the bench now covers both.

Both fixes went into run 023, a full rebuild (the flow's stage scripts changed).
