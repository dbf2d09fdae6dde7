.. ============================================================================
.. 001_first_bench.rst: first bench runs on the full RTL
.. ============================================================================

==========================================
Run 001: first bench runs on the full RTL
==========================================

1 What was run
==============

The eleven bench runs (``+test=workload`` to ``+test=full_queue``) were
built with Verilator 5.046 on the first complete RTL, at 1.111 ns, and
then through ``signoff run signoff/ptw_top.toml --only lock,design,bench``.

2 What failed
=============

Every run failed early. The first failures were the same in each run:
entry 0 of a stream never completed, and younger entries of the stream
left before it. In ``+test=one_stream`` the first request of bypass
stream 1 (trans_id 0x000, VA 0x000400208fe3) issued the stage-2 walk of
the stream's stage-1 base and then a read at 0x070000002ab0, which is no
descriptor of that VA.

3 Cause
=======

The bench writes the request and translation port inputs from a class
method, 0.2 of a period after each edge. Verilator 5.046 does not
re-evaluate a continuous assignment whose input is written from a class
static method, so a net between a pin and a register kept the previous
cycle's value at the next edge, while a register that read the pin
inside its own process was correct. In ptw_ingress the transfer term
``req_valid && req_ready`` was a net and ``req_data`` was read in the
register process, so each entry took the next request's word. A 30-line
test reproduced the behaviour with an assignment and with an ``and``
primitive, and showed it absent when a package function, a module
function or an initial block writes the variable.

The same runs also showed a real fault: ptw_egress had a register ahead
of the output register, so a hit took 7 cycles.

4 Fix
=====

The request and translation ports' inputs are read inside the register
processes of ptw_ingress, ptw_egress and ptw_axi_read, the extra egress
register was removed, and req_stream_ready now rises on the second edge
after a departure, as the interface description states. The bench is
being changed so that module code, not a class method, drives every DUT
input, because a gate-level netlist has gates between the pins and the
registers and would show the same fault in gate simulation.

5 Result
========

The table below compares the runs before and after the fix.

==================================  ==============  ==============
Item                                Before          After
==================================  ==============  ==============
bench runs passing                  0 of 11         11 of 11
hit_throughput_pct (workload)       not reached     100
bypass_latency_cycles (workload)    not reached     6
bench wall time, 11 runs            not reached     1.4 s
==================================  ==============  ==============

The sign-off's bench check passed (15 of 15 items, 26 s). Gate
simulation was not run.
