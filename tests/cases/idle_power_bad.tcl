# The idle state is judged on the workload run's activity, in which every regional gate opens.
set activity_run workload
# Ten microseconds of the workload hold register reads every 2.5 us, which open the register table's
# gate, and host traffic, which opens the data buffer's read gate, so the closed window finds both
# open as well as the regional gates.
set closed_window {10000 20000}
