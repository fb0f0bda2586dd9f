.. ==========================================================================
.. 004_signoff_slack.rst : first slack and electrical pass, ECO round
.. ==========================================================================

====================================================
First slack and electrical pass on the routed layout
====================================================

1. Runs
=======

Sign-off's slack and electrical groups were run on three routed layouts
(``--only slack,electrical``, about 2.5 minutes each). The following table
gives, for each routed layout, the worst setup and hold slack and the
pins over the slew and capacitance limits that sign-off reported.

===== ========================== ========= ========== ===== ===== ===========
Run   Layout                     Setup WNS Hold WNS   Hold  Slew  Capacitance
                                                      ends  pins  pins over
                                                            over  (ss)
                                                            (ss)
===== ========================== ========= ========== ===== ===== ===========
r13   first routed layout        -1.535 ns -0.068 ns  37    194   258
      (stage 11)
r14   dclk reset synchroniser    +0.784 ns -0.0005 ns 1     134   232
      in the north band
      (stage 11)
r14e  r14 after the ECO stage    -0.269 ns +0.087 ns  0     119   226
r15   dclk balance, repair       +0.413 ns +0.104 ns  0     122   224
      margins, ECO without
      buffer removal (stage 12)
r16   buffers on every port,     +0.734 ns +0.069 ns  0     311   234
      long nets split in the
      ECO stage (stage 12)
r17   rst_n buffered, estimates  +0.080 ns +0.026 ns  0     133   222
      with the rules' own R and
      C spread (stage 11)
r21   r17's flow on the netlist  +0.653 ns +0.010 ns  0     204   253
      of 08:06 (stage 11, the
      final layout)
===== ========================== ========= ========== ===== ===== ===========

In r13 the worst setup path ran on dclk from ``u_rb.load_count`` through
the beat select in the south band and back to ``u_rb.rb_data``, with a
dclk tree that arrived 1.3 ns later at its east end. Putting every dclk
flop in the north band's region (run record 002) met setup with 0.78 ns.

The ECO round (stage 12) met hold at every corner, but its setup repair
took 199 port buffers out (check ``port_buffers``) and left one dclk input
path (``rb_ready`` to ``u_rb.rb_data[18]``) 0.27 ns short. The stage now
repairs setup with ``-skip_buffer_removal``. With the placement stage's
slew and load margins also applied in the ECO round, the incremental
global route overflowed (GRT-0232); the ECO round repairs without them.

From r15 on, every slack item passes at every mode and corner. In r16
the only sign-off failure of the slack group is the pending row for slack,
under which nothing fails any more. Sign-off's port check (a buffer at
every switching port) failed on 388 to 399 ports until the placement stage
buffered the ports (r16: rst_n alone; r17 passes).

On r17 the ECO stage changed 1,717 cells and routed 2,700 nets again; its
detailed route stayed at 300 to 400 violations for 38 iterations and was
stopped (r18). Leaving the SRAM output nets alone (r19) and repairing
hold to zero slack on the extracted wires (r20) cut the changes to 1,442
and 1,076 cells, but their detailed routes still held 86 and 70
violations after 49 and 44 iterations when they were stopped. The ECO
rounds that closed (r14e, r15, r16) changed about 1,000 cells in 30 to 80
s; how far a round can go on a given layout is open.

2. Electrical
=============

The capacitance misses are almost all SRAM outputs: the kit's Liberty
limits ``dout1`` to 27.56 fF, about 100 um of wire, and 222 of them fail.
The SRAMs of the middle and north rows face the horizontal channels with
their ``dout1`` pins, and no row lies within 60 um of those faces, so no
buffer can stand near them. The slew misses are long wires to SRAM inputs
in the field (``addr``, ``csb0``, ``web0``, ``din0``, ``clk1``) and a few
repair buffers' nets. The port buffers of r16 (buf_1 on 1,137 ports) added
slew misses at the ports' nets; the ECO stage now also gives each net into
an SRAM that misses the limit the strongest buffer as its driver.

3. Report lines
===============

::

    fail setup/func/ss_100C_1v60: -1.5354 ns (at least 0), u_rb.load_count[2]$_DFFE_PN0P_/Q to u_rb.rb_data[32]$_DFFE_PN0P_/D
    fail hold/func/ff_n40C_1v95: -0.000492 ns (at least 0), scan_in[6] to u_rec.u_chan1.ev_trig_addr[3]$_DFFE_PN0P_/SCD
    fail capacitance/func/ss_100C_1v60: 232 pins over; worst u_rec.u_segtab.u_macro/dout1[24] 313.4 fF (at most 27.56)
    fail port_buffers: 199 ports meet logic with no buffer or pad between: dfi0_address[52], ...
