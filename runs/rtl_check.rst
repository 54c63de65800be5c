Register arrays and the RTL comparison
======================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by
register. In signoff-3 it failed on 3,570 unequal registers, 431 RTL
registers without a partner and 562 RAM inputs.

Cause
-----

Synthesis read several unpacked register arrays as memories. It mapped them
to flops under names of its own and widened the atom unit's product arrays
into one 156-bit word, so ``u_atom.product_sum[0][114]`` of the netlist was
``u_atom.product_sum[2][10]`` of the RTL. The lanes' thread registers
(``v0_q`` to ``v2_q``, ``t0_q`` to ``t3_q``, ``f0_q`` to ``f3_q``,
``gather_tag_q``, ``class_tag_q``, ``exponent_q``) stayed without partners,
and the registers and RAM inputs that they feed compared unequal.

Fix
---

Every register array is now a packed array (``logic [3:0][19:0] v0_q``),
which Yosys never infers as a memory. Element order and every read and write
are unchanged. This covers the lanes' 13 thread arrays, ``atom_tag_q``,
``capture_kind_q`` and ``ring_q``, and in the atom unit ``product_sum``,
``product_carry``, ``ent_atom``, ``ent_pending``, ``kick_table`` and
``inv_table`` (commit ``7dd54d8``). Icarus Verilog rejects a bit range after
a loop-variable index into a packed array, so the few such reads go through
a local variable.

The design read as sign-off reads it (``read_slang``, ``synth -run
coarse:fine``, ``opt -fast -full``) held 145 memories before and holds 37
after. The 37 left are read-only tables that Yosys builds from constant
tables and ``case`` decoders, with no register in them.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - rtl
   * - signoff-3
     - route-2 (RTL ``87274d4``)
     - FAIL: 3,570 registers unequal, 431 unpaired, 562 RAM inputs
   * - probe on place-8
     - synth-11 placed, setup repaired (RTL ``7dd54d8``)
     - PASS, 7 of 7 items, 671 s; 17 of 53,905 points on random cycles

The probe ran ``signoff run --only rtl,equiv`` with a configuration that
differs from ``signoff/pilaster_icu.toml`` only in the database it names. The
check on the routed design is part of the whole sign-off run.
