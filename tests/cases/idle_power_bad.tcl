# The idle state is judged on the workload run's activity, in which every regional gate opens.
set activity_run workload
