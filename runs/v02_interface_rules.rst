Latency and reset rules at the ports
====================================

Two sentences of the documents were false of the design, and six rules
were left for the reader to guess. Before the documents were changed, each
rule was measured on the RTL of commit c7501e5, with no RTL, test or
constraint changed. The probes are not part of the repository:

- a short Icarus bench that drives ``fse_encoder`` directly, with one and
  with four normalizer lanes: reset with ``scan_mode`` low and high, one
  end-of-block beat with the block-start flag from idle, and a status
  request under 20 cycles of output back-pressure, with a check that an
  offered beat holds until it is taken
- the project's testbench in Verilator on every vector case, on copies of
  the RTL built with one to four lanes, with a probe that times each
  normalizer run from ``start`` to ``done`` (latency vectors empty for two
  to four lanes, since they hold for one lane)
- one extra case from the vector generator, with blocks whose ML table has
  32 counts of -1 at an accuracy log of 5, so that the ML walk places
  nothing

Lines from the runs::

  scan_mode 0: in_ready high after rst_n-high edge 4
  scan_mode 1: in_ready high after rst_n-high edge 2
  edge 138 (rst_n-high edge 10): input beat 4200000000000000 taken
  out_valid high after edge 148 (taken edge + 10)
  edge 149: output beat 0000000000000001 bytes 0 last 0
  edge 186: output beat 0000000010000899 bytes 8 last 1
  hold errors 0
  LANES 1: 197 normalizer runs, longest 174 cycles from start to done
  LANES 4: 197 normalizer runs, longest 141 cycles from start to done
  [probe] block 0 section header offered 202 cycles after its closing beat

The empty block's beat is taken at edge 138, ``out_valid`` rises after
edge 148 and the header is taken at edge 149, so ``out_valid`` is first
high at the 11th edge after the closing beat.

==================================================  ===========================  ==============================
Rule                                                Documents before             Measured
==================================================  ===========================  ==============================
header of a block with no sequences, from idle      at least 14 edges            ``out_valid`` high at edge 11,
                                                                                 one and four lanes
``in_ready`` after reset, ``scan_mode`` low         third edge (integration)     rises after the fourth edge
``in_ready`` after reset, ``scan_mode`` high        not given                    rises after the second edge
requested-status packet, second beat                not given                    ``out_bytes`` 8, ``out_last``
offered output beat under back-pressure             not given                    held, 0 changes in 20 cycles
normalizer run, two to four lanes                   not given                    151, 144 and 141 cycles at most
spreader walk that places nothing                   not given                    w = 0 (T_ML = 35, latency 202)
==================================================  ===========================  ==============================

The all -1 ML table gave a header latency of 202 cycles, which is
14 + 152 + (1 + 32 + 0 + 3) with w = 0, and the testbench's check agreed.
A walk that places nothing therefore has no cycles of its own, and the
documents say so.

Not checked: the testbench times only blocks with sequences and only with
one lane, so the 11-edge latency and the run length with more lanes rest
on these probes alone. The probes ran on the RTL, not on a netlist.
