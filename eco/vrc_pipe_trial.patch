# Rebuild u_back/u_bist/_0656_ from spare_19_nand2_0

# Check the start database
expect u_back/u_bist/_0656_ sg13g2_nand2_1
expect spare_19_nand2_0 sg13g2_nand2_1

# Move the gate's function to the spare, 66.4 um away. The gate stays placed, its
# output open and its inputs on the nearest cluster's tie-low, 79.6 um away.
connect spare_19_nand2_0/A u_back/u_bist/_0043_
connect u_back/u_bist/_0656_/A spare_19_zero
connect spare_19_nand2_0/B u_back/u_bist/phase\[4\]
connect u_back/u_bist/_0656_/B spare_19_zero
disconnect u_back/u_bist/_0656_/Y
connect spare_19_nand2_0/Y u_back/u_bist/_0044_

# Check the pins of each net after the change
net spare_19_one 10
net spare_19_zero 12
net u_back/u_bist/_0044_ 2
net u_back/u_bist/_0043_ 3
net u_back/u_bist/phase\[4\] 7
