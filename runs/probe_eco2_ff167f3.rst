Probe: a second routed ECO round on the ECO database of ff167f3
=================================================================

The routed ECO (flow/eco.tcl) was run a second time on a copy of the ECO database of
the third pass, with that database's own extraction, 6 threads, outside the flow
(scratch build folder, the committed script unchanged). The aim was to see whether a
second round clears the two hold endpoints and the two electrical pins without losing
setup. It is not part of the flow and nothing of it is in the GDS.

The repair itself went as planned. Sizing left an estimate of -0.131 ns on 11
endpoints, hold repair inserted 48 buffers and reached +0.050 ns, and the stage ended
with no router violation and no antenna violation after two antenna rounds. It took
the wires off 3,106 nets (those of the changed cells and every port, macro and
trunk-rule net) and routed them again.

The extraction of its result, timed with the flow's libraries at the slow and fast
corners, read::

    worst slack max -0.876
    worst slack min 0.003
    tns max -36.814
    u_traceback.g_engine[4].u_engine.reads_left[2]_reg/D (sg13g2_sdfrbpq_1)    8.06    8.93   -0.88 (VIOLATED)
    u_traceback.g_engine[0].u_engine.mem_addr[4]_reg/D (sg13g2_sdfrbpq_1)    7.98    8.74   -0.75 (VIOLATED)
    u_sample_buffer.g_macro[0].u_sram.u_macro/B_REN    0.60    0.86   -0.26 (VIOLATED)
    u_traceback.g_engine[1].u_engine.u_memory.u_macro/A_BIST_ADDR[2]    0.60    0.80   -0.20 (VIOLATED)

=====================  ==============  ==============  ==========
Figure                 Round 1 (flow)  Round 2 (probe)  Change
=====================  ==============  ==============  ==========
Setup, slow (ns)       -0.578          -0.876          worse
Setup TNS, slow (ns)   not read        -36.814
Hold, fast (ns)        -0.035          +0.003          met
=====================  ==============  ==============  ==========

Round 1 is the same timing of the ECO database (flow's libraries, its own
extraction), read at the start of the probe. Hold was met, but setup fell by 0.3 ns,
and the worst paths moved into the traceback engines' memory address and read
registers, with new slew misses at macro pins. Those are paths through macro pins,
whose nets the round routes again whatever the repair changed, so the reroute of the
port, macro and trunk-rule nets undoes more than the repair gains. A further round of
the present ECO is therefore not the way to close the block. The next ECO must keep
the wires of the nets it did not change and reroute only the nets of changed cells.
Neither sign-off nor the own checks were run on the probe.
