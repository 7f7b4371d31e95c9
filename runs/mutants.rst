Mutants
=======

Once every bench run passed, the sign-off mutant check ran on commit
``accb758`` (bench as at ``1baf226``). It drew 30 mutants over all modules and
20 in control logic. The bench caught 23 of the 30 (76.7%, bar 85%), so the
check fails and stands in the list of open items. Two further mutants were
proved equivalent, and 22 were set aside by rule (idle SRAM pins, unused
reads, scan mode) and drawn again.

Survivors, each a case for a better test:

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - A test that would catch it (not written)
   * - ``tx_pack.v`` data credit check
     - the data credit term of ``data_credit_ok_next`` stuck at 0
     - a data message held back at exactly five data credits
   * - ``rx_lane.v`` overflow
     - ``word_valid`` inverted in the overflow condition of lane 8
     - an elastic buffer overflow on a lane other than the one the bench
       stresses, with the lane's word stream stopped
   * - ``csr.v`` write enable
     - the register index compare stuck at 1
     - a write to one register followed by a read of every other register
   * - ``replay.v`` timeout event
     - the unit reset of the timeout event stuck inactive
     - the timeout counter read just after a core reset in mid-replay
   * - ``sync_2ff.v`` reset value
     - the reset value of a lane's acknowledge synchronizer inverted
     - the first lane word after ``rx_rst_n`` of that lane
   * - ``rx_queue.v`` head draining
     - ``head_draining`` of the probe queue stuck at 0
     - probe slots drained while the probe queue refills from its SRAMs
   * - ``rx_align.v`` marker check
     - one bit of ``check_active`` inverted
     - a marker missing on lane 5 alone while the link is up
   * - ``rx_deskew.v`` flush (control)
     - ``searching`` of lane 0 stuck at 0 in lane 9's flush
     - a search started while lane 9 holds words
   * - ``rx_deskew.v`` fill (control)
     - one fill bit of lane 10 inverted
     - skew of exactly three words on lane 10
   * - ``replay.v`` armed (control)
     - the unit reset stuck inactive in ``armed``
     - a core reset during a replay, then a nak
   * - ``tx_crc.v`` waiting credits (control)
     - the free-slot test at a restart stuck at 0 and stuck at 1
     - a restart while one class has no free slot
   * - ``tx_queue.v`` hold (control)
     - ``hold_place == 3`` stuck at 1
     - a probe entry held behind the window at each of its places

The check's own report is
``build/signoff/isl_link.bench/mutants/mutants.csv``.
