r12 Clock gating of the idle core
=================================

Run r08 found the idle standard-cell power at 22.5% of full load, against a
limit of 15%. In its idle window all clock gates were closed, but 4,621
flip-flops sat directly on ``clk_core`` and took 20.4 of the 22.7 mW, and the
FIFO entries took another 1.9 mW because ``rx_data`` kept toggling at their
data pins. That netlist was synthesized from the RTL of r04. The RTL of
e272454, on which this work started, already had more gates, and it leaves
2,100 flip-flops on the free clock.

We put every wide group that holds still in idle behind a gate of its own,
on the condition under which it loads (see the specification, section Clock
gating). Most of these groups already loaded on a valid flag, so their gate
only takes over the flag. Some stages loaded in every cycle and are only read
after a valid flag, and they now load only with that flag. Where a gated
group has an asynchronous reset, its gate is also open in reset. The line
word is held at zero in front of the FIFO entries while ``rx_valid`` is low.
The framer, the retire stage and the register file gained a ``test_enable``
port for their gates, and the RTL now has 165 gate instances where it had
145. Synthesis gives 97,242 logic cells, about 2,000 fewer than the 99,303 of
r10, because a group that loads through its gate needs no hold multiplexer.

Count
-----

We counted the flip-flops that still see the clock in the idle window, on
the RTL rather than on a placed netlist. Yosys reads the RTL, flattens it and
maps the memories to flip-flops, and the clock of every flip-flop is traced
through the gates to its port. The workload run of the top-level testbench
(Verilator, ``+test=workload``) dumps a SAIF of the idle window
(320,475 to 330,475 ns), and a gate counts as open when its ``gated_clk``
toggles there. A flip-flop is clocked in idle when it reaches ``clk_core``
through no gate or through open gates only. Every flip-flop behind a gate is
behind a closed one in the idle window, so the count below is the ungated
flip-flops. As a check of the count, the load window
(171,825 to 220,585 ns) of the final RTL gives 16,333 flip-flops behind open
gates and 1,022 behind closed ones.

==================================  ======================  =====
Unit                                e272454                 Now
==================================  ======================  =====
Framer                              724                     0
FIFO read side, core reset          161                     17
Block input (syndrome, gearboxes)   143                     55
Window (update, retire, scheduler)  565                     232
Output                              296                     255
Register file                       211                     11
Total on ``clk_core``               2,100 of 17,925         570
==================================  ======================  =====

The largest groups were the framer's 256-bit word window, its 128-bit
search, aligned and stream words, the FIFO's read word, the row update
queue (164 bits), the retire skid (71 bits) and the five 32-bit counters
of the register file.

What still runs in idle is the synchronizers, the reset stages, the
scheduler's period timer, the output emitter with its pacer, and the small
control registers of the block input, the output and the window. The
largest of these are the retire hit table (32 bits), the output's read tags
(33 bits) and the pacer (13 bits). The emitter and the pacer keep counting
through the idle periods by design, and gating them would change when the
read-out starts after a new lock.

Power
-----

We repeated ``make idle-power`` on the floorplan database of the merged RTL,
whose netlist is the synthesized one. Its cells are not placed yet, so the
placement estimate gives the wires no load, and there is no clock tree. The
bench passes on this netlist with the same windows, and every pin is
annotated::

    make idle-power POWER_DB=build/rxfec/2_floorplan.odb POWER_NETLIST=build/rxfec/2_floorplan.v POWER_WORK=floorplan

    Window   From, to (ns)             Total (mW)  Macros (mW)  Cells (mW)  Annotated  Clock pins missed
    load     171825.0 220585.0             79.399       32.745      46.654     100.0%            0 of 19048
    idle     320475.0 330475.0              3.373        0.386       2.987     100.0%            0 of 19048
    IDLE POWER PASS ratio 6.40% (limit 15%), idle 2.987 mW, load 46.654 mW

======================  ======================  ======================
Cell power              r08, trial placement    r12, floorplan netlist
======================  ======================  ======================
Full load               100.9 mW                46.7 mW
Idle                    22.7 mW                 3.0 mW
Idle share              22.5%                   6.4%
======================  ======================  ======================

The two columns are not the same measurement. The r08 netlist is older and
larger, and its wires were loaded from the placement. Without wire load the
full-load power falls more than the idle power, which is mostly the clock
pins of the 570 flip-flops, so the share on a placed netlist is expected to
be lower than 6.4% before the clock tree.

Tests
-----

After the merge of main, ``make unit-test`` and ``make model-test`` pass, and
the top-level testbench passes all its runs with the same figures
(4 iterations a block, 10,710.4 Mb/s, latency 73,099 ns). The four-state
reset simulation (``make xprop``) passes on the synthesized netlist, so every
gated group with a reset is reset and every gate enable is known after reset.

Nine of the new gates take a synchronized reset in their enable (eight the
core reset, the FIFO pointer gate its read reset), so those reset nets are
now also timed to the gates. On the synthesized netlist
with ideal wires they are the worst clock-gating paths, at about -46 ns like
the recovery of the reset flip-flops, because the net is not buffered yet.

Not checked
-----------

- The idle share on a placed netlist and after the clock tree. The tree
  ahead of the gates runs in idle. The clock tree trial of r11 had 2,358
  free flip-flops on ``clk_core``, and now about 600 are left while 20 more
  gates carry subtrees, which changes the tree that r11 plans around the
  gates.
- Data toggles are not in the flip-flop count, for example the pacer's
  counter and the FIFO's input, which now switches only the 128 zeroing
  gates. The power figures above include them.
- The scan shift simulation has not been run, because it needs a placed
  netlist.
