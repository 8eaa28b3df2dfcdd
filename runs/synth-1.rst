synth-1: registers paired with the RTL
======================================

Sign-off's ``rtl`` check left 2,544 of route-7's 12,085 register points unproved, with 595 RTL registers and
418 netlist registers that it could not pair. This run finds why, changes synthesis and the RTL, and checks
the pairing on the first placement of the new netlist.

Cause
-----

- Memories of flops. Synthesis took the register behind each array's read port into the memory and then
  widened its words, so flops came out under names that the RTL does not have (the mask store's 8 words of
  112 bits became ``store[0..1][0..447]``, a transmit frame queue's second word became bits 32 to 63 of the
  first). Flops paired by name with the wrong word, and the transmit FIFO's and the scheduler FIFO's cones
  failed from there.
- A state machine was re-encoded (the engine's kill mode).
- Equal registers were merged. The check does not pair a merged register even when its inputs are paired:
  both ports' ``our_hash`` (a hash of ``cfg_sas_addr``), ``scan_pointer`` and ``result_ctx``, the transmit
  buffer's read enable and its first read stage, the odd read address's top bit and the even one's, the
  receive keep bits, the address table's macro address and its first stage index, and others. The six
  ``axis_rx_tkeep`` outputs and the two ``B_ADDR[7]`` inputs came from two of these merges.

Fix
---

``flow/synth.tcl`` maps memories of flops word by word right after flattening and keeps state machines as
written (``-nofsm``). Equal flops may still merge, so the RTL now holds each of those registers once, with a
comment on why: ``our_hash`` is registered at the top and given to both ports, one last-context register
serves both ports' hazard check, the stage type is decoded from the staged kind, the keep bytes are held as
one flag for each half beat, and the address table keeps only the status bits that vary. The bench passes
with the same figures as before.

Figures
-------

The ``rtl`` check ran on the first global placement of each netlist, copied in as the final database. This
is a diagnostic of the netlist against the RTL and not a sign-off result.

.. list-table::
   :header-rows: 1

   * - netlist
     - flops
     - longest core chain
     - registers not proved
     - outputs and SRAM inputs not proved
     - unpaired (RTL, netlist)
     - check time
   * - route-7
     - 12,170
     - 798
     - 2,544 of 12,085
     - 6 and 2
     - 595, 418
     - 86 min
   * - synthesis change only
     - 12,126
     - 795
     - 2,160 of 12,574
     - 6 and 2
     - 136, 21
     - 17 min
   * - synthesis and RTL change
     - 12,124
     - 795
     - none of 12,353
     - none
     - none
     - 110 s

With both changes every item of the check passes, and the check ends in FAIL only because nothing fails
under the pending row ``bleak_ssp:rtl`` any more. Cell area is 2,385,267 um2 after synthesis (route-7:
2,384,451). On the RTL of this change, ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` pass.

Not checked
-----------

Timing of the new decode ahead of the stage registers and of the shared ``our_hash`` register, and the
netlist checks other than ``rtl`` (``equiv``, ``gatesim``, ``structure``, ``crossings``), wait for a routed
run of this netlist. The check counted 12,123 clocked flops against 12,124 in synthesis, and the one-flop
gap was not traced.
