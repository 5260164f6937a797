# FUNCTIONAL ECO SIMULATION
