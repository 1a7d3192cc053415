# det_ready renamed in every Liberty model
s/pin("det_ready")/pin("det_ready_spare")/
