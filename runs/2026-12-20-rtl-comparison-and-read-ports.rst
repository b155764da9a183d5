RTL comparison and the array read ports
=======================================

A sign-off run of the logic checks on the global-routed database of commit 546a6ea (``--only
size,structure,crossings,equiv,rtl,gatesim``) passed ``size`` and ``equiv`` and failed the other four. Three of the
failures were in our configuration or bench and are mended in commit 6be0b50 (crossing names, the constant header
outputs, and the bench's check of ``scan_out``, which after stitching is the last register of each chain). The
fourth is in synthesis::

    FAIL  rtl          4 of 6 items passed
            fail outputs: 1 of 492 outputs differ from the RTL: tl_hdr[30]
            fail registers: 482 of 13548 registers' next states differ from the RTL: cr_bytes[0], ...
            note: 40 registers of the RTL have no partner: u_completion.wait_count[3], u_egress.waiting_read[1], ...
            note: 14 registers of the final netlist have no partner: _70595_, _70596_, _70597_, _70598_, _70599_ and 9 more

In its coarse steps Yosys's ``synth`` runs ``memory_dff``, which merges the read pointer of a small register array
into the array's read port. ``memory_map`` later builds the pointer again as flops without a name::

    Checking read port address `\u_egress.waiting_slot'[0] ...: merged address FF to cell.
    Extracted addr FF from read port 0 of rde_top.u_completion.store: $\u_completion.store$rdreg[0]

The egress departure queue and the completion record FIFO then read through unnamed copies of ``waiting_read`` and
``read_pointer``. The RTL comparison starts both designs from random matching states, cannot pair the copies, and
every register downstream of those arrays differs. The design itself is correct: ``equiv`` proves the final netlist
equal to the synthesized one, and gate simulation of the bench passes on the synthesized netlist.

With ``synth -nordff`` the pointers keep their names. On a floorplan database of that netlist ``rtl`` passes 7 of 7
(13,428 of 13,429 registers proved, the last over 64 random runs without a difference) and ``equiv`` 6 of 6; the
netlist has 39 fewer cells. A full run of that synthesis (not committed, a separate checkout) reached global routing
with setup at -46.6 ps, against -3.9 ps for commit 546a6ea:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells after synthesis
     - clock tree WNS / hold (ps)
     - global route WNS / TNS / hold (ps)
     - cells after global route
   * - commit 546a6ea
     - 44,498
     - -4.9 / +3.0
     - -3.9 / -20.5 / +4.2
     - 60,941
   * - with ``-nordff``
     - 44,474
     - -9.8 / -22.3
     - -46.6 / -916.8 / +1.0
     - 60,740

The worst paths of the second run are the stage-5 entry select into ``g_agu[0].u_agu.mapped``, as they were before
repair in the first (-107 ps). That path, not the read pointers, decides how the two runs close, and it moves by
tens of picoseconds from one placement to the next. The routed run and the sign-off run in this session are on
commit 546a6ea's synthesis, so the ``rtl`` check stands open there. The synthesis change goes in with the next full
run, together with a shorter stage-5 path.
