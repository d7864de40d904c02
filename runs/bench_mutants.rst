Bench against the surviving mutants
###################################

The first sign-off left survivors in the free map's look-ahead search and in
the fourth walker of the engine (13 of 20 control mutants caught, against
70%), and 18 of 30 over all modules at the top. Traffic that arrives one
request at a time always takes the lowest free walker, and an engine that is
never full reaches its free map's search only in the first groups.

The latency run now keeps walkers 0 to 2 of one engine busy on 149-entry
lists while single requests reach walker 3: stores onto a list whose count
has bit 7 set, and requests that differ only in their source and must miss.
The overflow run fills an engine, then frees and stores one entry at a time
in every group and bit position, and times walks in a busy bank to see that a
freed entry below the current candidate is taken first.

Each survivor was applied by hand to a copy of the RTL, outside the project,
and the new runs failed on every one. The twelve runs took 13.2 s in all,
against 12.2 s before.

The concurrent-walk check of the latency run had expected six walkers, the
planned count, and failed at 982 entries per 1,000 cycles after the default
became five. It now launches one walk a walker and expects ``WALKERS`` / 3
entries a cycle, which five walkers reach at 1,619.

Gate simulation of the top failed from two of four start states because the
bench drove both resets low at time zero. The bench now drives them low 1 ns
later. Neither change has been through a whole sign-off yet.
