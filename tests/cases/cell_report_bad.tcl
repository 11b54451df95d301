# An SLVT limit of 1%, far below the placed design's share, for the cell report to reject.
set limit 1
