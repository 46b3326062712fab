# Global route settings

# Capacity held back per layer. With 0.50 to 0.20 the router left M5 to M7 under 10% and detailed routing spent its
# first passes on M2 and M3 shorts; these values move a quarter of the M2 and M3 demand up to M5 and M6 (run 9).
set groute(adjustments) {M2 0.65 M3 0.55 M4 0.45 M5 0.20 M6 0.15 M7 0.10}
set groute(congestion_iterations) 100

# Setup margin in ps, for what the global-route estimate misses against extraction
set margins(groute) 10

# Hold target in ps past zero, at both corners
set groute(hold_margin) 10
