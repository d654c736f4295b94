# Bad input for the bench: the DMA port never offers a beat, so records
# never arrive and no beat is in flight when the core reset should cut one
# file: pd_dma_out.sv
# plusargs: +test=workload +test=reset_alone
# expect: never arrived|no beat in flight before the core reset
s/^      dma_valid <= dma_valid_next;$/      dma_valid <= 1'b0;/
