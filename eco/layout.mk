# FUNCTIONAL ECO LAYOUT
