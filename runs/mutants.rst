Mutants
=======

``make mutants`` (``signoff run --only mutants``) draws 30 mutants over all
modules and 20 more in control logic. Runs at commit 503259f and after:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Survivors, all / control
   * - commit 5b02717
     - pass
     - 4 / 3
   * - slice rework, before the sharper search case
     - fail (25 of 30 caught over all modules)
     - 5 / 5
   * - commit 503259f (search lag on the last lane, tracking on antenna 0)
     - pass
     - 4 / 6
   * - front-end port register and reset copies
     - pass (26 of 30, 14 of 20)
     - 4 / 6

The search case now plants a lag on the last lane with bit 4 of the lag
clear, which caught a lane that never adds and a stuck bit of the search
result. Survivors of the last run, each a weakness of the bench that stays
listed:

- ``clic_decoder``: bit 11 of the block-order difference inverted. No case
  puts a block header 2,048 or more samples behind the previous block's end.
- ``clic_slice_saturating_adder``: the negative-overflow term of one
  overlap-add adder stuck. No case drives the buffer sum into negative
  saturation on antenna 1.
- ``clic_correlator``: one bit of the held aligned value inverted, which the
  correlator does not use (it uses the signs and marks).
- ``pulse_sync``: the overflow toggle stuck. The overflow case also breaks
  the tag order, which sets the same flag, so the overflow path alone is not
  seen.
- Control: a pacer take condition, the interpolator's phase bit for the FIR
  mark, the ring's early-round count, a slice's own-beat reset constant, and
  two conditions of the slice port's clear sequence. The last three only
  change behaviour within the 268-cycle clear or the first rounds after it,
  where the bench checks no exact cycle.
