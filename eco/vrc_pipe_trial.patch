# Rebuild u_back/u_bist/_0656_ from spare_10_nand2_1

# Check the start database
expect u_back/u_bist/_0656_ sg13g2_nand2_1
expect spare_10_nand2_1 sg13g2_nand2_1

# Move the gate's function to the spare, 83.4 um away. The gate stays placed, its
# output open and its inputs on the nearest cluster's tie-low, 93.4 um away.
connect spare_10_nand2_1/A u_back/u_bist/_0043_
connect u_back/u_bist/_0656_/A spare_10_zero
connect spare_10_nand2_1/B u_back/u_bist/phase\[4\]
connect u_back/u_bist/_0656_/B spare_10_zero
disconnect u_back/u_bist/_0656_/Y
connect spare_10_nand2_1/Y u_back/u_bist/_0044_

# Check the pins of each net after the change
net spare_10_one 10
net spare_10_zero 12
net u_back/u_bist/_0044_ 2
net u_back/u_bist/_0043_ 3
net u_back/u_bist/phase\[4\] 7
