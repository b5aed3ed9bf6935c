# Hearthstone-BSD

Hearthstone-BSD is the transmit-burst start detector of an NR-U handset modem. While the
demodulator sleeps, it watches four 20 MHz LBT subbands on four receive antennas, finds the start
symbol of a gNB burst, and replays the buffered samples from that symbol to the demodulator. It is
built in ASAP7 at 1,105.92 MHz (or 983.04 MHz) as eight hardened lane partitions and a top with
18 SRAMs.

## Tests

    make ci

runs what continuous integration runs (`.ci/run` calls it).
