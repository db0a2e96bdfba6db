# Cells added by repair and by the placer get their supply pins joined to VDD and VSS.
global_connect
