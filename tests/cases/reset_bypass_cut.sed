# The test_mode port no longer reaches the reset synchronizers' bypass, so their second stages,
# which are scan flops, drive the asynchronous clears while shifting
s/(test_mode)/(1'b0)/
