Bench, coverage and mutants
===========================

The sign-off command's function checks (``--only lock,design,bench,coverage,mutants``) first could
not judge mutants at all: with no mutant on, every run failed on the RTL as the mutant flow reads
it, because every bitstream word came out as zeros there.

Cause and fix
-------------

The byte packer wrote emulation-prevented bytes into its output word with an indexed part-select
whose base is a variable (``out_bytes[23 - 8 * out_count -: 8]``). The mutant flow's netlist
expresses it as a shift with a negative offset, which Verilator reads as zero. The packer now
writes each byte through a ``case`` on the byte slot. A sequential equivalence proof of the old
and new module (386 cells) passed, and the twelve runs pass on the mutant flow's netlist.

Survivors
---------

The first full draw caught 24 of 30 mutants (bar 26) and 18 of 20 in control logic. Each survivor
got a better test in the bench:

============================================ ================================== ===============
Mutant                                       Why no run caught it                Caught now by
============================================ ================================== ===============
``axi_regs``: a qp_min bit of stream 3 stuck no QP was clipped at qp_min           ``mixed``
``rate_ctrl``: a pipeline stream bit stuck   no complexity met a QP in flight    ``mixed``
``bit_writer``: zero fill after a carry      no carry ran into 0xFF bytes        ``idle``
``byte_packer``: an extra-bit report bit     buffer fullness never read back     ``workload``
``flop_fifo``: in-flight queue count bit     the queue never filled              ``idle``
============================================ ================================== ===============

Three survivors remain and are not caught at the ports:

- ``log2q`` inside the statistics log of a row that ends while its own complexity is held. That
  path is taken only with RC_ROWS = 1, which the specification does not support.
- ``core_access``: the load condition of the request fields. The control side holds the fields
  stable from acceptance until the core's reply, so loading them in either cycle stores the same
  value (equivalent, but the proof spans both clocks and did not finish within the check's time).
- ``ctx_init``: a state-valid condition stuck at 1. A cycle without a valid state changes only
  lanes that are masked and rewritten before use (equivalent).

Results
-------

================================ ============== ==============
Check                            Before         After
================================ ============== ==============
mutants, general draw (bar 26)   cannot run     29 of 30
mutants, control draw (bar 14)   cannot run     18 of 20
lines covered                    97.9%          98.9%
branches covered                 97.0%          97.9%
================================ ============== ==============

The last run (commit ``371c9df``, with the FIFO port register removed) passed all five
checks: bench 16 of 16 items at 1.62 bins per cycle, coverage, and mutants with the three
survivors above. Mutants take about 340 s, coverage 90 s and the bench 80 s with eight threads.
