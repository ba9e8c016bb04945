# floorplan of a small case
# utilization 54.0% of band and west region, 40.0% flat over the die
