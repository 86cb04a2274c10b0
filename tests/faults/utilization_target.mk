# deliberate test bug: a utilization target that no layout of this block meets, for the utilization check
UTILIZATION = 90
