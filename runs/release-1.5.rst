release-1.5: version 1.5 at the release bars
============================================

Version 1.5 was judged at the release bars inside ``make signoff`` on a
clean clone of commit ``17332d1`` in ``/work/ms15``, beside the locked
files, with its build folder a link to an empty folder under
``/var/cache`` and the environment that CI gives (signoff-12). The clone
rebuilt 1.4 from nothing and made 1.5 from it with the routed DEF
``3f42e157c162`` and netlist ``1e43c4683105``, the hashes of run v1_5-1.
The run, ``signoff run signoff/calamine_pex_1_5.toml --release -j 7``,
ended::

   SIGNOFF PASS calamine_pex_1_5: 31 passed; not applicable: rebuilt, levels, faults

=============================  ==============================================================
Check                          Result (``build/signoff/calamine_pex_1_5/report.json``)
=============================  ==============================================================
lock                           0 of 91 locked files missing or changed
frozen                         ports, pins, pin order, outline and base layers: 0 changes
                               against 1.4's routed DEF; 0 cells added, removed, resized or
                               moved; 64 nets rerouted
slack                          setup +0.284329 ns (func, slow), hold +0.062632 ns (fast,
                               both modes)
clocks                         port skew 0.123 ns (at most 0.5)
power                          119.83 mW on the workload, clock tree 19.34 mW
ir                             0.2845% (VDD), 0.2362% (VSS), at most 3%
drc, lvs                       590 KLayout rules with density, 0 markers; LVS clean
equiv                          8,301 of 8,301 registers and 68 of 68 outputs equal to the
                               synthesized netlist of 1.4's RTL, scan held off
coverage, mutants              99.27% of lines, 96.02% of branches; 26 of 30 and 18 of 20
=============================  ==============================================================

The figures equal those of the recording run v1_5-1 and the record check
passed. The sign-off command does not trace scan chains; the full scan
check, the scan shift of all 16 chains and the equivalence of the routed
netlist are the project's own (``runs/v1_5-1.rst``).
