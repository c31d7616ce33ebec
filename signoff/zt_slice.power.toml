# ============================================================================
# zt_slice.power.toml  Bump feed points of the slice grid
# ============================================================================
# Written by flow/zt_slice/pdn.tcl from the power grid. Do not edit.

[power]
sources.VDD = [
    ["M9", 31.250, 24.190],
    ["M9", 31.250, 28.190],
    ["M9", 31.250, 32.190],
    ["M9", 31.250, 36.190],
    ["M9", 81.250, 24.190],
    ["M9", 81.250, 28.190],
    ["M9", 81.250, 32.190],
    ["M9", 81.250, 36.190],
    ["M9", 131.250, 24.190],
    ["M9", 131.250, 28.190],
    ["M9", 131.250, 32.190],
    ["M9", 131.250, 36.190],
    ["M9", 181.250, 24.190],
    ["M9", 181.250, 28.190],
    ["M9", 181.250, 32.190],
    ["M9", 181.250, 36.190],
    ["M9", 231.250, 24.190],
    ["M9", 231.250, 28.190],
    ["M9", 231.250, 32.190],
    ["M9", 231.250, 36.190],
    ["M9", 281.250, 24.190],
    ["M9", 281.250, 28.190],
    ["M9", 281.250, 32.190],
    ["M9", 281.250, 36.190],
    ["M9", 331.250, 24.190],
    ["M9", 331.250, 28.190],
    ["M9", 331.250, 32.190],
    ["M9", 331.250, 36.190],
    ["M9", 381.250, 24.190],
    ["M9", 381.250, 28.190],
    ["M9", 381.250, 32.190],
    ["M9", 381.250, 36.190],
    ["M9", 431.250, 24.190],
    ["M9", 431.250, 28.190],
    ["M9", 431.250, 32.190],
    ["M9", 431.250, 36.190],
    ["M9", 481.250, 24.190],
    ["M9", 481.250, 28.190],
    ["M9", 481.250, 32.190],
    ["M9", 481.250, 36.190],
    ["M9", 531.250, 24.190],
    ["M9", 531.250, 28.190],
    ["M9", 531.250, 32.190],
    ["M9", 531.250, 36.190],
    ["M9", 581.250, 24.190],
    ["M9", 581.250, 28.190],
    ["M9", 581.250, 32.190],
    ["M9", 581.250, 36.190],
    ["M9", 631.250, 24.190],
    ["M9", 631.250, 28.190],
    ["M9", 631.250, 32.190],
    ["M9", 631.250, 36.190],
    ["M9", 681.250, 24.190],
    ["M9", 681.250, 28.190],
    ["M9", 681.250, 32.190],
    ["M9", 681.250, 36.190],
    ["M9", 731.250, 24.190],
    ["M9", 731.250, 28.190],
    ["M9", 731.250, 32.190],
    ["M9", 731.250, 36.190],
    ["M9", 781.250, 24.190],
    ["M9", 781.250, 28.190],
    ["M9", 781.250, 32.190],
    ["M9", 781.250, 36.190],
    ["M9", 56.250, 74.190],
    ["M9", 56.250, 78.190],
    ["M9", 56.250, 82.190],
    ["M9", 56.250, 86.190],
    ["M9", 106.250, 74.190],
    ["M9", 106.250, 78.190],
    ["M9", 106.250, 82.190],
    ["M9", 106.250, 86.190],
    ["M9", 156.250, 74.190],
    ["M9", 156.250, 78.190],
    ["M9", 156.250, 82.190],
    ["M9", 156.250, 86.190],
    ["M9", 206.250, 74.190],
    ["M9", 206.250, 78.190],
    ["M9", 206.250, 82.190],
    ["M9", 206.250, 86.190],
    ["M9", 256.250, 74.190],
    ["M9", 256.250, 78.190],
    ["M9", 256.250, 82.190],
    ["M9", 256.250, 86.190],
    ["M9", 306.250, 74.190],
    ["M9", 306.250, 78.190],
    ["M9", 306.250, 82.190],
    ["M9", 306.250, 86.190],
    ["M9", 356.250, 74.190],
    ["M9", 356.250, 78.190],
    ["M9", 356.250, 82.190],
    ["M9", 356.250, 86.190],
    ["M9", 406.250, 74.190],
    ["M9", 406.250, 78.190],
    ["M9", 406.250, 82.190],
    ["M9", 406.250, 86.190],
    ["M9", 456.250, 74.190],
    ["M9", 456.250, 78.190],
    ["M9", 456.250, 82.190],
    ["M9", 456.250, 86.190],
    ["M9", 506.250, 74.190],
    ["M9", 506.250, 78.190],
    ["M9", 506.250, 82.190],
    ["M9", 506.250, 86.190],
    ["M9", 556.250, 74.190],
    ["M9", 556.250, 78.190],
    ["M9", 556.250, 82.190],
    ["M9", 556.250, 86.190],
    ["M9", 606.250, 74.190],
    ["M9", 606.250, 78.190],
    ["M9", 606.250, 82.190],
    ["M9", 606.250, 86.190],
    ["M9", 656.250, 74.190],
    ["M9", 656.250, 78.190],
    ["M9", 656.250, 82.190],
    ["M9", 656.250, 86.190],
    ["M9", 706.250, 74.190],
    ["M9", 706.250, 78.190],
    ["M9", 706.250, 82.190],
    ["M9", 706.250, 86.190],
    ["M9", 756.250, 74.190],
    ["M9", 756.250, 78.190],
    ["M9", 756.250, 82.190],
    ["M9", 756.250, 86.190],
    ["M9", 31.250, 124.190],
    ["M9", 31.250, 128.190],
    ["M9", 31.250, 132.190],
    ["M9", 31.250, 136.190],
    ["M9", 81.250, 124.190],
    ["M9", 81.250, 128.190],
    ["M9", 81.250, 132.190],
    ["M9", 81.250, 136.190],
    ["M9", 131.250, 124.190],
    ["M9", 131.250, 128.190],
    ["M9", 131.250, 132.190],
    ["M9", 131.250, 136.190],
    ["M9", 181.250, 124.190],
    ["M9", 181.250, 128.190],
    ["M9", 181.250, 132.190],
    ["M9", 181.250, 136.190],
    ["M9", 231.250, 124.190],
    ["M9", 231.250, 128.190],
    ["M9", 231.250, 132.190],
    ["M9", 231.250, 136.190],
    ["M9", 281.250, 124.190],
    ["M9", 281.250, 128.190],
    ["M9", 281.250, 132.190],
    ["M9", 281.250, 136.190],
    ["M9", 331.250, 124.190],
    ["M9", 331.250, 128.190],
    ["M9", 331.250, 132.190],
    ["M9", 331.250, 136.190],
    ["M9", 381.250, 124.190],
    ["M9", 381.250, 128.190],
    ["M9", 381.250, 132.190],
    ["M9", 381.250, 136.190],
    ["M9", 431.250, 124.190],
    ["M9", 431.250, 128.190],
    ["M9", 431.250, 132.190],
    ["M9", 431.250, 136.190],
    ["M9", 481.250, 124.190],
    ["M9", 481.250, 128.190],
    ["M9", 481.250, 132.190],
    ["M9", 481.250, 136.190],
    ["M9", 531.250, 124.190],
    ["M9", 531.250, 128.190],
    ["M9", 531.250, 132.190],
    ["M9", 531.250, 136.190],
    ["M9", 581.250, 124.190],
    ["M9", 581.250, 128.190],
    ["M9", 581.250, 132.190],
    ["M9", 581.250, 136.190],
    ["M9", 631.250, 124.190],
    ["M9", 631.250, 128.190],
    ["M9", 631.250, 132.190],
    ["M9", 631.250, 136.190],
    ["M9", 681.250, 124.190],
    ["M9", 681.250, 128.190],
    ["M9", 681.250, 132.190],
    ["M9", 681.250, 136.190],
    ["M9", 731.250, 124.190],
    ["M9", 731.250, 128.190],
    ["M9", 731.250, 132.190],
    ["M9", 731.250, 136.190],
    ["M9", 781.250, 124.190],
    ["M9", 781.250, 128.190],
    ["M9", 781.250, 132.190],
    ["M9", 781.250, 136.190]
]
sources.VSS = [
    ["M9", 62.500, 24.190],
    ["M9", 62.500, 28.190],
    ["M9", 62.500, 32.190],
    ["M9", 62.500, 36.190],
    ["M9", 50.000, 24.190],
    ["M9", 50.000, 28.190],
    ["M9", 50.000, 32.190],
    ["M9", 50.000, 36.190],
    ["M9", 112.500, 24.190],
    ["M9", 112.500, 28.190],
    ["M9", 112.500, 32.190],
    ["M9", 112.500, 36.190],
    ["M9", 100.000, 24.190],
    ["M9", 100.000, 28.190],
    ["M9", 100.000, 32.190],
    ["M9", 100.000, 36.190],
    ["M9", 162.500, 24.190],
    ["M9", 162.500, 28.190],
    ["M9", 162.500, 32.190],
    ["M9", 162.500, 36.190],
    ["M9", 150.000, 24.190],
    ["M9", 150.000, 28.190],
    ["M9", 150.000, 32.190],
    ["M9", 150.000, 36.190],
    ["M9", 212.500, 24.190],
    ["M9", 212.500, 28.190],
    ["M9", 212.500, 32.190],
    ["M9", 212.500, 36.190],
    ["M9", 200.000, 24.190],
    ["M9", 200.000, 28.190],
    ["M9", 200.000, 32.190],
    ["M9", 200.000, 36.190],
    ["M9", 262.500, 24.190],
    ["M9", 262.500, 28.190],
    ["M9", 262.500, 32.190],
    ["M9", 262.500, 36.190],
    ["M9", 250.000, 24.190],
    ["M9", 250.000, 28.190],
    ["M9", 250.000, 32.190],
    ["M9", 250.000, 36.190],
    ["M9", 312.500, 24.190],
    ["M9", 312.500, 28.190],
    ["M9", 312.500, 32.190],
    ["M9", 312.500, 36.190],
    ["M9", 300.000, 24.190],
    ["M9", 300.000, 28.190],
    ["M9", 300.000, 32.190],
    ["M9", 300.000, 36.190],
    ["M9", 362.500, 24.190],
    ["M9", 362.500, 28.190],
    ["M9", 362.500, 32.190],
    ["M9", 362.500, 36.190],
    ["M9", 350.000, 24.190],
    ["M9", 350.000, 28.190],
    ["M9", 350.000, 32.190],
    ["M9", 350.000, 36.190],
    ["M9", 412.500, 24.190],
    ["M9", 412.500, 28.190],
    ["M9", 412.500, 32.190],
    ["M9", 412.500, 36.190],
    ["M9", 400.000, 24.190],
    ["M9", 400.000, 28.190],
    ["M9", 400.000, 32.190],
    ["M9", 400.000, 36.190],
    ["M9", 462.500, 24.190],
    ["M9", 462.500, 28.190],
    ["M9", 462.500, 32.190],
    ["M9", 462.500, 36.190],
    ["M9", 450.000, 24.190],
    ["M9", 450.000, 28.190],
    ["M9", 450.000, 32.190],
    ["M9", 450.000, 36.190],
    ["M9", 512.500, 24.190],
    ["M9", 512.500, 28.190],
    ["M9", 512.500, 32.190],
    ["M9", 512.500, 36.190],
    ["M9", 500.000, 24.190],
    ["M9", 500.000, 28.190],
    ["M9", 500.000, 32.190],
    ["M9", 500.000, 36.190],
    ["M9", 562.500, 24.190],
    ["M9", 562.500, 28.190],
    ["M9", 562.500, 32.190],
    ["M9", 562.500, 36.190],
    ["M9", 550.000, 24.190],
    ["M9", 550.000, 28.190],
    ["M9", 550.000, 32.190],
    ["M9", 550.000, 36.190],
    ["M9", 612.500, 24.190],
    ["M9", 612.500, 28.190],
    ["M9", 612.500, 32.190],
    ["M9", 612.500, 36.190],
    ["M9", 600.000, 24.190],
    ["M9", 600.000, 28.190],
    ["M9", 600.000, 32.190],
    ["M9", 600.000, 36.190],
    ["M9", 662.500, 24.190],
    ["M9", 662.500, 28.190],
    ["M9", 662.500, 32.190],
    ["M9", 662.500, 36.190],
    ["M9", 650.000, 24.190],
    ["M9", 650.000, 28.190],
    ["M9", 650.000, 32.190],
    ["M9", 650.000, 36.190],
    ["M9", 712.500, 24.190],
    ["M9", 712.500, 28.190],
    ["M9", 712.500, 32.190],
    ["M9", 712.500, 36.190],
    ["M9", 700.000, 24.190],
    ["M9", 700.000, 28.190],
    ["M9", 700.000, 32.190],
    ["M9", 700.000, 36.190],
    ["M9", 762.500, 24.190],
    ["M9", 762.500, 28.190],
    ["M9", 762.500, 32.190],
    ["M9", 762.500, 36.190],
    ["M9", 750.000, 24.190],
    ["M9", 750.000, 28.190],
    ["M9", 750.000, 32.190],
    ["M9", 750.000, 36.190],
    ["M9", 37.500, 74.190],
    ["M9", 37.500, 78.190],
    ["M9", 37.500, 82.190],
    ["M9", 37.500, 86.190],
    ["M9", 25.000, 74.190],
    ["M9", 25.000, 78.190],
    ["M9", 25.000, 82.190],
    ["M9", 25.000, 86.190],
    ["M9", 87.500, 74.190],
    ["M9", 87.500, 78.190],
    ["M9", 87.500, 82.190],
    ["M9", 87.500, 86.190],
    ["M9", 75.000, 74.190],
    ["M9", 75.000, 78.190],
    ["M9", 75.000, 82.190],
    ["M9", 75.000, 86.190],
    ["M9", 137.500, 74.190],
    ["M9", 137.500, 78.190],
    ["M9", 137.500, 82.190],
    ["M9", 137.500, 86.190],
    ["M9", 125.000, 74.190],
    ["M9", 125.000, 78.190],
    ["M9", 125.000, 82.190],
    ["M9", 125.000, 86.190],
    ["M9", 187.500, 74.190],
    ["M9", 187.500, 78.190],
    ["M9", 187.500, 82.190],
    ["M9", 187.500, 86.190],
    ["M9", 175.000, 74.190],
    ["M9", 175.000, 78.190],
    ["M9", 175.000, 82.190],
    ["M9", 175.000, 86.190],
    ["M9", 237.500, 74.190],
    ["M9", 237.500, 78.190],
    ["M9", 237.500, 82.190],
    ["M9", 237.500, 86.190],
    ["M9", 225.000, 74.190],
    ["M9", 225.000, 78.190],
    ["M9", 225.000, 82.190],
    ["M9", 225.000, 86.190],
    ["M9", 287.500, 74.190],
    ["M9", 287.500, 78.190],
    ["M9", 287.500, 82.190],
    ["M9", 287.500, 86.190],
    ["M9", 275.000, 74.190],
    ["M9", 275.000, 78.190],
    ["M9", 275.000, 82.190],
    ["M9", 275.000, 86.190],
    ["M9", 337.500, 74.190],
    ["M9", 337.500, 78.190],
    ["M9", 337.500, 82.190],
    ["M9", 337.500, 86.190],
    ["M9", 325.000, 74.190],
    ["M9", 325.000, 78.190],
    ["M9", 325.000, 82.190],
    ["M9", 325.000, 86.190],
    ["M9", 387.500, 74.190],
    ["M9", 387.500, 78.190],
    ["M9", 387.500, 82.190],
    ["M9", 387.500, 86.190],
    ["M9", 375.000, 74.190],
    ["M9", 375.000, 78.190],
    ["M9", 375.000, 82.190],
    ["M9", 375.000, 86.190],
    ["M9", 437.500, 74.190],
    ["M9", 437.500, 78.190],
    ["M9", 437.500, 82.190],
    ["M9", 437.500, 86.190],
    ["M9", 425.000, 74.190],
    ["M9", 425.000, 78.190],
    ["M9", 425.000, 82.190],
    ["M9", 425.000, 86.190],
    ["M9", 487.500, 74.190],
    ["M9", 487.500, 78.190],
    ["M9", 487.500, 82.190],
    ["M9", 487.500, 86.190],
    ["M9", 475.000, 74.190],
    ["M9", 475.000, 78.190],
    ["M9", 475.000, 82.190],
    ["M9", 475.000, 86.190],
    ["M9", 537.500, 74.190],
    ["M9", 537.500, 78.190],
    ["M9", 537.500, 82.190],
    ["M9", 537.500, 86.190],
    ["M9", 525.000, 74.190],
    ["M9", 525.000, 78.190],
    ["M9", 525.000, 82.190],
    ["M9", 525.000, 86.190],
    ["M9", 587.500, 74.190],
    ["M9", 587.500, 78.190],
    ["M9", 587.500, 82.190],
    ["M9", 587.500, 86.190],
    ["M9", 575.000, 74.190],
    ["M9", 575.000, 78.190],
    ["M9", 575.000, 82.190],
    ["M9", 575.000, 86.190],
    ["M9", 637.500, 74.190],
    ["M9", 637.500, 78.190],
    ["M9", 637.500, 82.190],
    ["M9", 637.500, 86.190],
    ["M9", 625.000, 74.190],
    ["M9", 625.000, 78.190],
    ["M9", 625.000, 82.190],
    ["M9", 625.000, 86.190],
    ["M9", 687.500, 74.190],
    ["M9", 687.500, 78.190],
    ["M9", 687.500, 82.190],
    ["M9", 687.500, 86.190],
    ["M9", 675.000, 74.190],
    ["M9", 675.000, 78.190],
    ["M9", 675.000, 82.190],
    ["M9", 675.000, 86.190],
    ["M9", 737.500, 74.190],
    ["M9", 737.500, 78.190],
    ["M9", 737.500, 82.190],
    ["M9", 737.500, 86.190],
    ["M9", 725.000, 74.190],
    ["M9", 725.000, 78.190],
    ["M9", 725.000, 82.190],
    ["M9", 725.000, 86.190],
    ["M9", 787.500, 74.190],
    ["M9", 787.500, 78.190],
    ["M9", 787.500, 82.190],
    ["M9", 787.500, 86.190],
    ["M9", 775.000, 74.190],
    ["M9", 775.000, 78.190],
    ["M9", 775.000, 82.190],
    ["M9", 775.000, 86.190],
    ["M9", 62.500, 124.190],
    ["M9", 62.500, 128.190],
    ["M9", 62.500, 132.190],
    ["M9", 62.500, 136.190],
    ["M9", 50.000, 124.190],
    ["M9", 50.000, 128.190],
    ["M9", 50.000, 132.190],
    ["M9", 50.000, 136.190],
    ["M9", 112.500, 124.190],
    ["M9", 112.500, 128.190],
    ["M9", 112.500, 132.190],
    ["M9", 112.500, 136.190],
    ["M9", 100.000, 124.190],
    ["M9", 100.000, 128.190],
    ["M9", 100.000, 132.190],
    ["M9", 100.000, 136.190],
    ["M9", 162.500, 124.190],
    ["M9", 162.500, 128.190],
    ["M9", 162.500, 132.190],
    ["M9", 162.500, 136.190],
    ["M9", 150.000, 124.190],
    ["M9", 150.000, 128.190],
    ["M9", 150.000, 132.190],
    ["M9", 150.000, 136.190],
    ["M9", 212.500, 124.190],
    ["M9", 212.500, 128.190],
    ["M9", 212.500, 132.190],
    ["M9", 212.500, 136.190],
    ["M9", 200.000, 124.190],
    ["M9", 200.000, 128.190],
    ["M9", 200.000, 132.190],
    ["M9", 200.000, 136.190],
    ["M9", 262.500, 124.190],
    ["M9", 262.500, 128.190],
    ["M9", 262.500, 132.190],
    ["M9", 262.500, 136.190],
    ["M9", 250.000, 124.190],
    ["M9", 250.000, 128.190],
    ["M9", 250.000, 132.190],
    ["M9", 250.000, 136.190],
    ["M9", 312.500, 124.190],
    ["M9", 312.500, 128.190],
    ["M9", 312.500, 132.190],
    ["M9", 312.500, 136.190],
    ["M9", 300.000, 124.190],
    ["M9", 300.000, 128.190],
    ["M9", 300.000, 132.190],
    ["M9", 300.000, 136.190],
    ["M9", 362.500, 124.190],
    ["M9", 362.500, 128.190],
    ["M9", 362.500, 132.190],
    ["M9", 362.500, 136.190],
    ["M9", 350.000, 124.190],
    ["M9", 350.000, 128.190],
    ["M9", 350.000, 132.190],
    ["M9", 350.000, 136.190],
    ["M9", 412.500, 124.190],
    ["M9", 412.500, 128.190],
    ["M9", 412.500, 132.190],
    ["M9", 412.500, 136.190],
    ["M9", 400.000, 124.190],
    ["M9", 400.000, 128.190],
    ["M9", 400.000, 132.190],
    ["M9", 400.000, 136.190],
    ["M9", 462.500, 124.190],
    ["M9", 462.500, 128.190],
    ["M9", 462.500, 132.190],
    ["M9", 462.500, 136.190],
    ["M9", 450.000, 124.190],
    ["M9", 450.000, 128.190],
    ["M9", 450.000, 132.190],
    ["M9", 450.000, 136.190],
    ["M9", 512.500, 124.190],
    ["M9", 512.500, 128.190],
    ["M9", 512.500, 132.190],
    ["M9", 512.500, 136.190],
    ["M9", 500.000, 124.190],
    ["M9", 500.000, 128.190],
    ["M9", 500.000, 132.190],
    ["M9", 500.000, 136.190],
    ["M9", 562.500, 124.190],
    ["M9", 562.500, 128.190],
    ["M9", 562.500, 132.190],
    ["M9", 562.500, 136.190],
    ["M9", 550.000, 124.190],
    ["M9", 550.000, 128.190],
    ["M9", 550.000, 132.190],
    ["M9", 550.000, 136.190],
    ["M9", 612.500, 124.190],
    ["M9", 612.500, 128.190],
    ["M9", 612.500, 132.190],
    ["M9", 612.500, 136.190],
    ["M9", 600.000, 124.190],
    ["M9", 600.000, 128.190],
    ["M9", 600.000, 132.190],
    ["M9", 600.000, 136.190],
    ["M9", 662.500, 124.190],
    ["M9", 662.500, 128.190],
    ["M9", 662.500, 132.190],
    ["M9", 662.500, 136.190],
    ["M9", 650.000, 124.190],
    ["M9", 650.000, 128.190],
    ["M9", 650.000, 132.190],
    ["M9", 650.000, 136.190],
    ["M9", 712.500, 124.190],
    ["M9", 712.500, 128.190],
    ["M9", 712.500, 132.190],
    ["M9", 712.500, 136.190],
    ["M9", 700.000, 124.190],
    ["M9", 700.000, 128.190],
    ["M9", 700.000, 132.190],
    ["M9", 700.000, 136.190],
    ["M9", 762.500, 124.190],
    ["M9", 762.500, 128.190],
    ["M9", 762.500, 132.190],
    ["M9", 762.500, 136.190],
    ["M9", 750.000, 124.190],
    ["M9", 750.000, 128.190],
    ["M9", 750.000, 132.190],
    ["M9", 750.000, 136.190]
]
