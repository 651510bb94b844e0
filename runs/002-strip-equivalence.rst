=======================================
Partition netlist equivalence in CI
=======================================

The landing checks prove the last netlist of the partition flow equal to the
RTL. That netlist is written from the placed database, after the scan
flip-flops have been swapped in and stitched into eight chains and after the
repair buffers of placement. ``make equiv-strip`` writes it, builds the
reference from the RTL and runs the equivalence checker in
``build/genk_strip/equiv``. The tool commands stand in ``tools/``.

1. Set-up
=========

The RTL drives ``scan_out`` low and the layout drives it from the lockup
latches, so the port is taken off the reference and off a copy of the
netlist. ``scan_en`` is held at 0, which keeps every chain off the data
paths. The memories are compared at their pins. The synthesis stages of the
same run guide the search.

2. Runs
=======

The table below gives the runs that decided the set-up. Each took under
12 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers
     - Result
   * - Placed, as written
     - free, one-way replacement
     - equivalent, certificate checked
   * - Placed, as written
     - paired by name
     - no answer: the lockup latches and renamed registers have no partner
   * - Placed, one NAND2 (``_11283_``) changed to a NOR2
     - free, one-way replacement
     - not equivalent, first difference at ``stat_data[10]``; the make
       target fails
   * - Final, after routing
     - free, one-way replacement
     - equivalent, certificate checked

The job therefore keeps free registers. A wrong netlist can be checked by
naming it, as in ``make equiv-strip EQUIV_NETLIST=FILE``.

3. Not covered
==============

The check holds ``scan_en`` at 0 and does not compare ``scan_out``, so the
chains themselves are not proved here. The scan shift simulation covers
them. The reference leaves two constant or out-of-range reads as unknown
values, and the job requires the netlist to agree whatever they hold.
