# Five microseconds of the idle run hold at least four expiry passes of the time base, each of which
# opens the queue and payload gates.
set closed_window {25000 30000}
