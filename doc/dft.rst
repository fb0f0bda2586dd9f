.. ==========================================================================
.. dft.rst : scan chains and the chain-flush test
.. ==========================================================================

==================
Valerian-AMC DFT
==================

1. Chains
=========

The block has full scan (block specification, section 9). The layout
stages replace every flop by its scan equivalent after the floorplan
(``flow/3_scan_swap.tcl``) and stitch the chains by location after the
first global placement (``flow/5_scan_stitch.tcl``). The stitch stage
writes the shift order of every chain to ``build/pnr/scan_chains.txt``.
The sign-off run traces no chain, so the project flushes them itself
(section 2).

The following table lists the chains of the routed netlist of layout
r97, the release layout of release 1.1 (``build/pnr/scan_chains.txt`` of
the release run, ``make signoff`` at commit ea3e7c9).

===== ====== ========== =========== ====== =================================
Chain Domain Input      Output      Length Last flop (drives the output)
===== ====== ========== =========== ====== =================================
0     aclk   scan_in[0] scan_out[0] 706    ``u_ch1.u_wfifo.wptr_gray[3]``
1     aclk   scan_in[1] scan_out[1] 706    ``u_ingress.wr_data[211]``
2     mclk   scan_in[2] scan_out[2] 1,725  ``u_ch1.u_sched.pre_q[5][6]``
3     mclk   scan_in[3] scan_out[3] 1,726  ``u_ch0.u_dfi.ret_word[6][112]``
4     mclk   scan_in[4] scan_out[4] 1,726  ``u_ch0.u_dfi.word_line[2][121]``
5     mclk   scan_in[5] scan_out[5] 1,726  ``u_ch0.u_dfi.word_line[2][115]``
6     mclk   scan_in[6] scan_out[6] 1,726  ``u_rec.u_chan1.ev_trig_byte[2]``
7     dclk   scan_in[7] scan_out[7] 93     ``u_rb.rb_data[2]``
===== ====== ========== =========== ====== =================================

* 10,134 scan flops in all, every one on the rising edge of its clock.
* A chain holds the flops of one domain: the clock port that the flop's
  clock pin traces back to, through buffers, inverters and clock gates.
* A domain's flops are ordered in a serpentine over 40 um stripes and cut
  into equal chains, so lengths within a domain differ by one flop at
  most.
* The outline sets each chain's direction. On outline 1.0 a chain starts
  at the end nearer its scan input pin. On outline 1.1 a chain ends at
  the end nearer its scan output pin (``SCAN_END_AT_OUTPUT`` in
  ``flow/outline_1.1.tcl``). The scan pins stand at the north edge's west
  end, and a chain's far end may lie in the south band, 2,000 um away.
  The functional mode times the path from the last flop to ``scan_out``
  with the output budget of 55 %: with chains that started near
  ``scan_in``, ``scan_out[2]`` kept 0.001 ns of slack at ss (run r91). The
  input side has the clock's insertion delay in hand.
* No chain ends on a synchroniser's first stage.
* A buffer at the last flop drives each scan output. In the routed
  netlist of r97 the repairs' slew and antenna buffers stand between the
  last flop and that buffer on six chains, with an inverter pair among
  them on chains 3 and 7; on chains 1 and 6 the last flop drives that
  buffer directly. The chain-flush test shows each output in phase with
  its chain (section 3).
* Every clock gate takes ``scan_en`` on its test enable: the two root
  gates and the gates that synthesis inferred, with their copies in the
  clock trees: 312 gate cells in the routed netlist of r97
  (``build/pnr/final.v`` of the release run).
* ``test_mode`` = 1 takes ``rst_n`` straight to the domain resets
  (block specification, section 2.3).
* Shift runs all three clocks at 40.0 ns (block specification, section
  2.1), so a load of the longest chain takes 1,726 x 40 ns = 69.04 us
  (r97).

2. Chain-flush test
===================

``make scan-flush`` runs ``tests/scan/run_scan_flush.sh`` on the routed
netlist ``build/pnr/final.v`` (``SCAN_NETLIST`` names another). It writes
into ``build/scan/`` (the log ``flush.log``, the table ``result.txt``)
and passes only on BENCH PASS. The chain lengths come from the chain
list; below, ``Lmax`` is the longest chain (1,726 flops on r97).

2.1 Chain list check
--------------------

``tests/scan/scan_chains.py`` checks the chain list before the run:

* 8 chains on ``scan_in[i]`` -> ``scan_out[i]``, in the domains of the
  block specification's section 9 in port order: aclk 0-1, mclk 2-6,
  dclk 7;
* each header length equals the number of flops listed under it;
* the listed flops are exactly the scan flops of the netlist, by instance
  name, none twice. Spare flops stand on no chain and are left out, but
  for one that an ECO has put on a chain and written into the list: ECO 2
  puts ``spare_south_5_sdfrtp0`` (the flag ``u_regs.timing_ignored``) on
  chain 4 after ``u_regs.dcmd_address[11]``, which then holds 1,735 flops
  (ECO 2 document, section 3).

2.2 Bench
---------

``tests/scan/amc_scan_flush_tb.sv`` instantiates the netlist with the
kit's functional cell models (no timing) and the macro models of
``tb/models``, in four states from an unknown start.

1. Reset. ``test_mode`` = 1, ``scan_en`` = 0, ``rst_n`` low for one clock,
   then high for the rest of the test.
2. Table clear. 264 clocks in the functional mode: the segment-table
   clear that follows reset takes 256 ``mclk`` cycles (block
   specification, section 5.6). See section 4.
3. Flush. ``scan_en`` = 1, 4 x ``Lmax`` + 4 shift clocks (6,908 on
   r97). Chain ``i`` of length ``L`` receives ``L`` zeros, a walking 1,
   ``L - 1`` zeros, then 0110 repeated. From clock ``L`` on, every ``scan_out``
   sample must equal the bit sent ``L`` clocks before; the walking 1 must
   leave after exactly ``L`` clocks.
4. Capture. One clock with ``scan_en`` = 0.
5. Shift-out. ``Lmax`` shift clocks; no captured bit may be unknown.

The shift clock lasts 40 ns: ``scan_out`` is sampled and ``scan_in``
driven at 10 ns, the three clocks rise together at 20 ns and fall at
40 ns. A watchdog ends the run at 2.6 ms of simulated time. The bench
prints one line per chain and BENCH PASS or BENCH FAIL.

3. Result
=========

The release run of release 1.1 (``make signoff`` at commit ea3e7c9) runs
``make scan-flush`` on the routed netlist of the release layout r97
(``final.v`` with its chain list). It ends with BENCH PASS: 8,634 shift
clocks and one capture clock, 356,000 ns of simulated time, 1.2 s in the
simulator and 1 s for the check (``build/checks/scan_flush.log`` and
``build/scan/result.txt`` of the release run). The following table gives
the result per chain.

===== ====== ======== ============ ========== ============= ===============
Chain Domain Length   Bits checked Mismatches Walking 1     Unknown after
                                              after (clk)   capture
===== ====== ======== ============ ========== ============= ===============
0     aclk   706      6,202        0          706           0
1     aclk   706      6,202        0          706           0
2     mclk   1,725    5,183        0          1,725         0
3     mclk   1,726    5,182        0          1,726         0
4     mclk   1,726    5,182        0          1,726         0
5     mclk   1,726    5,182        0          1,726         0
6     mclk   1,726    5,182        0          1,726         0
7     dclk   93       6,815        0          93            0
===== ====== ======== ============ ========== ============= ===============

On layout r46 (commit ca8caa7) the routed netlist and the placed netlist
(``6_place_detail.v``) passed the same way, with the same figures per
chain.

The test failed on broken copies of the routed netlist of an earlier
layout (10,121 scan flops, chain 3 of 1,723 flops), kept outside the
repository; these copies were not made again on r46:

* Scan inputs of chain 3's flops 100 and 900 swapped: the walking 1 leaves
  after 923 clocks (1,723 - 800), with 402 mismatches. The 800 flops cut
  off form a loop of unknown state, and the capture spreads it to 100
  bits of chains 2 to 6. BENCH FAIL.
* Scan input of chain 7's flop 40 tied low: no walking 1, 3,311
  mismatches. BENCH FAIL.
* The chain list with one flop line removed, or one name changed: the
  chain list check fails before the run.

4. Open points
==============

* The segment-table macro is an unknown source in capture. Its read data
  go straight into the 30 flops ``u_rec.entry_valid``, ``entry_byte`` and
  ``entry_addr``, and a word never written is unknown. Without the table
  clear (``make scan-flush SCAN_PLUSARGS=+no_table_clear``) the flush
  passes but the capture leaves 30 unknown bits: 5 in chain 2, 19 in
  chain 5 and 6 in chain 6 (run on the routed netlist of r46, at commit
  ca8caa7; not repeated on r97, whose chains hold other flops):
  BENCH FAIL. Pattern generation must clear the table first, as the bench
  does, or mask these flops.
* The test runs without delays. It proves the order and the connection of
  every chain and the clock gates' test enable, not the shift timing:
  hold in the shift mode belongs to static timing with the shift-mode
  constraints.
* The order of evaluation at one clock edge matters without delays. The
  four-state simulator samples every flop before any of them changes.
  The two-state simulator of the top-level bench, on the same bench and
  netlist, evaluates first the flops that feed a clock gate's enable or
  a reset, and the next flop then takes the new value: chains 0 and 6
  came out two clocks short on the earlier layout of the broken copies
  above. A probe of every link of both chains found exactly four such
  links, each behind such a flop, and none in the four-state run. The
  following table gives them; the probe was not repeated on r46.

  ===== =========================== =========================================
  Chain Upstream flop (feeds)       Downstream flop
  ===== =========================== =========================================
  0     ``u_ingress.cg_en``         ``u_ingress.refused[0]``
        (``u_cg_acq`` enable)
  0     ``u_rst_sync_a.rst_out_n``  ``u_ch0.u_wfifo.u_sync_rptr.sync_meta[9]``
        (aclk reset)
  6     ``u_rec.mdp_en``            ``u_ch1.u_wfifo.rptr[0]``
        (``u_cg_mdp`` enable)
  6     ``u_rst_sync_m.rst_out_n``  ``u_regs.cfg_pre[11]``
        (mclk reset)
  ===== =========================== =========================================

  So the stitch was right. The four links, each from a free clock to a
  gated one, are to be checked in the shift-mode hold report.
* The three clocks run in phase, so the test does not prove that every
  flop of a chain is on that chain's clock.
