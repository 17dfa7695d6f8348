# SUPPLY CONNECTIONS
# Port and repair buffers join VDD and VSS here, because the flow itself connects them only at its final report.
global_connect
