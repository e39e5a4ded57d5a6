R25: the interface specification read without the RTL
=====================================================

The interface specification was read by someone who had not read the RTL,
the testbench or the model, and who wrote down, from the document alone,
the outcome wherever requests meet on one address or resource. Two
passages contradicted each other and about twenty outcomes were not given.
Each was settled against the RTL (commits 0345a84 to 6005cb1, merged in
17ac449): the document now states what the RTL does, and the testbench
checks it exactly, inside the existing runs, since the bench is at its
limit of twelve runs.

==============================================  ====================================  ==============
Finding                                         Resolution                            Bench run
==============================================  ====================================  ==============
Export order "as slices finish" against         round robin among slices with a       every run,
"round robin"                                   whole message announced; the order    any order that
                                                between slices is not fixed at the    keeps each
                                                ports                                 collector's
Records while the other half drains             only a record that may not fit        closes
                                                waits, with the words behind it
Four streams to one slice                       round robin from stream 1 after a     contention
                                                reset, ready low while both skid
                                                entries are full
Configuration packet against a record           in the order the slice takes words    config
Flush against a record                          taken before: closed message; after:  timer_flush
                                                the next one
Close against the drain (timer, flush)          the close waits; a record arriving    closes
                                                first joins the open message
Both halves busy                                nine words accepted behind the        closes
                                                waiting one, then ready falls
Core reset alone, and edge 27 after it          edges 6 and 26; queued messages are   core_reset
                                                sent; first word at edge 27
Inject reset alone, and the cycle after it      ``exp_valid`` low at edge 6; dropped  inject_reset
                                                and resent messages; overlapping
                                                resets
Timeout against the next record                 joins if accepted within T + 2        timer_flush
                                                cycles, T + 3 after a set header
``exp_ready`` low in a message, invalid         stated in the document                every run
records, unused fields, header write waits
==============================================  ====================================  ==============

Outcomes that no port shows (a configuration packet against a record while
the slice is held, an export-time write against the start of a drain, the
message boundary at a reset, the order between slices, two closes in one
cycle) are listed in the document's section "Verification" with what the
testbench accepts there.

Runs on commit 6005cb1 (scratch output folders): the simulator's bench 12
of 12 runs passed; the sign-off's bench 16 of 16, coverage 100% of lines
(1,018) and branches (369), mutants 28 of 30 and 18 of 20 in control logic;
gatesim 24 of 24 at both levels on the layouts of R22. Each new check was
seen to fail once against a wrong expectation. No RTL behaviour was found
that breaks the specification.
