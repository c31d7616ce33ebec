# ============================================================================
# zt_slice.power.toml  Bump feed points of the slice grid
# ============================================================================
# Written by flow/zt_slice/pdn.tcl from the power grid. Do not edit.

[power]
sources.VDD = [
    ["M9", 18.750, 21.085],
    ["M9", 18.750, 25.085],
    ["M9", 18.750, 29.085],
    ["M9", 18.750, 33.085],
    ["M9", 68.750, 21.085],
    ["M9", 68.750, 25.085],
    ["M9", 68.750, 29.085],
    ["M9", 68.750, 33.085],
    ["M9", 118.750, 21.085],
    ["M9", 118.750, 25.085],
    ["M9", 118.750, 29.085],
    ["M9", 118.750, 33.085],
    ["M9", 168.750, 21.085],
    ["M9", 168.750, 25.085],
    ["M9", 168.750, 29.085],
    ["M9", 168.750, 33.085],
    ["M9", 218.750, 21.085],
    ["M9", 218.750, 25.085],
    ["M9", 218.750, 29.085],
    ["M9", 218.750, 33.085],
    ["M9", 268.750, 21.085],
    ["M9", 268.750, 25.085],
    ["M9", 268.750, 29.085],
    ["M9", 268.750, 33.085],
    ["M9", 318.750, 21.085],
    ["M9", 318.750, 25.085],
    ["M9", 318.750, 29.085],
    ["M9", 318.750, 33.085],
    ["M9", 368.750, 21.085],
    ["M9", 368.750, 25.085],
    ["M9", 368.750, 29.085],
    ["M9", 368.750, 33.085],
    ["M9", 418.750, 21.085],
    ["M9", 418.750, 25.085],
    ["M9", 418.750, 29.085],
    ["M9", 418.750, 33.085],
    ["M9", 468.750, 21.085],
    ["M9", 468.750, 25.085],
    ["M9", 468.750, 29.085],
    ["M9", 468.750, 33.085],
    ["M9", 518.750, 21.085],
    ["M9", 518.750, 25.085],
    ["M9", 518.750, 29.085],
    ["M9", 518.750, 33.085],
    ["M9", 568.750, 21.085],
    ["M9", 568.750, 25.085],
    ["M9", 568.750, 29.085],
    ["M9", 568.750, 33.085],
    ["M9", 618.750, 21.085],
    ["M9", 618.750, 25.085],
    ["M9", 618.750, 29.085],
    ["M9", 618.750, 33.085],
    ["M9", 668.750, 21.085],
    ["M9", 668.750, 25.085],
    ["M9", 668.750, 29.085],
    ["M9", 668.750, 33.085],
    ["M9", 718.750, 21.085],
    ["M9", 718.750, 25.085],
    ["M9", 718.750, 29.085],
    ["M9", 718.750, 33.085],
    ["M9", 768.750, 21.085],
    ["M9", 768.750, 25.085],
    ["M9", 768.750, 29.085],
    ["M9", 768.750, 33.085],
    ["M9", 43.750, 71.085],
    ["M9", 43.750, 75.085],
    ["M9", 43.750, 79.085],
    ["M9", 43.750, 83.085],
    ["M9", 93.750, 71.085],
    ["M9", 93.750, 75.085],
    ["M9", 93.750, 79.085],
    ["M9", 93.750, 83.085],
    ["M9", 143.750, 71.085],
    ["M9", 143.750, 75.085],
    ["M9", 143.750, 79.085],
    ["M9", 143.750, 83.085],
    ["M9", 193.750, 71.085],
    ["M9", 193.750, 75.085],
    ["M9", 193.750, 79.085],
    ["M9", 193.750, 83.085],
    ["M9", 243.750, 71.085],
    ["M9", 243.750, 75.085],
    ["M9", 243.750, 79.085],
    ["M9", 243.750, 83.085],
    ["M9", 293.750, 71.085],
    ["M9", 293.750, 75.085],
    ["M9", 293.750, 79.085],
    ["M9", 293.750, 83.085],
    ["M9", 343.750, 71.085],
    ["M9", 343.750, 75.085],
    ["M9", 343.750, 79.085],
    ["M9", 343.750, 83.085],
    ["M9", 393.750, 71.085],
    ["M9", 393.750, 75.085],
    ["M9", 393.750, 79.085],
    ["M9", 393.750, 83.085],
    ["M9", 443.750, 71.085],
    ["M9", 443.750, 75.085],
    ["M9", 443.750, 79.085],
    ["M9", 443.750, 83.085],
    ["M9", 493.750, 71.085],
    ["M9", 493.750, 75.085],
    ["M9", 493.750, 79.085],
    ["M9", 493.750, 83.085],
    ["M9", 543.750, 71.085],
    ["M9", 543.750, 75.085],
    ["M9", 543.750, 79.085],
    ["M9", 543.750, 83.085],
    ["M9", 593.750, 71.085],
    ["M9", 593.750, 75.085],
    ["M9", 593.750, 79.085],
    ["M9", 593.750, 83.085],
    ["M9", 643.750, 71.085],
    ["M9", 643.750, 75.085],
    ["M9", 643.750, 79.085],
    ["M9", 643.750, 83.085],
    ["M9", 693.750, 71.085],
    ["M9", 693.750, 75.085],
    ["M9", 693.750, 79.085],
    ["M9", 693.750, 83.085],
    ["M9", 743.750, 71.085],
    ["M9", 743.750, 75.085],
    ["M9", 743.750, 79.085],
    ["M9", 743.750, 83.085],
    ["M9", 18.750, 121.085],
    ["M9", 18.750, 125.085],
    ["M9", 18.750, 129.085],
    ["M9", 18.750, 133.085],
    ["M9", 68.750, 121.085],
    ["M9", 68.750, 125.085],
    ["M9", 68.750, 129.085],
    ["M9", 68.750, 133.085],
    ["M9", 118.750, 121.085],
    ["M9", 118.750, 125.085],
    ["M9", 118.750, 129.085],
    ["M9", 118.750, 133.085],
    ["M9", 168.750, 121.085],
    ["M9", 168.750, 125.085],
    ["M9", 168.750, 129.085],
    ["M9", 168.750, 133.085],
    ["M9", 218.750, 121.085],
    ["M9", 218.750, 125.085],
    ["M9", 218.750, 129.085],
    ["M9", 218.750, 133.085],
    ["M9", 268.750, 121.085],
    ["M9", 268.750, 125.085],
    ["M9", 268.750, 129.085],
    ["M9", 268.750, 133.085],
    ["M9", 318.750, 121.085],
    ["M9", 318.750, 125.085],
    ["M9", 318.750, 129.085],
    ["M9", 318.750, 133.085],
    ["M9", 368.750, 121.085],
    ["M9", 368.750, 125.085],
    ["M9", 368.750, 129.085],
    ["M9", 368.750, 133.085],
    ["M9", 418.750, 121.085],
    ["M9", 418.750, 125.085],
    ["M9", 418.750, 129.085],
    ["M9", 418.750, 133.085],
    ["M9", 468.750, 121.085],
    ["M9", 468.750, 125.085],
    ["M9", 468.750, 129.085],
    ["M9", 468.750, 133.085],
    ["M9", 518.750, 121.085],
    ["M9", 518.750, 125.085],
    ["M9", 518.750, 129.085],
    ["M9", 518.750, 133.085],
    ["M9", 568.750, 121.085],
    ["M9", 568.750, 125.085],
    ["M9", 568.750, 129.085],
    ["M9", 568.750, 133.085],
    ["M9", 618.750, 121.085],
    ["M9", 618.750, 125.085],
    ["M9", 618.750, 129.085],
    ["M9", 618.750, 133.085],
    ["M9", 668.750, 121.085],
    ["M9", 668.750, 125.085],
    ["M9", 668.750, 129.085],
    ["M9", 668.750, 133.085],
    ["M9", 718.750, 121.085],
    ["M9", 718.750, 125.085],
    ["M9", 718.750, 129.085],
    ["M9", 718.750, 133.085],
    ["M9", 768.750, 121.085],
    ["M9", 768.750, 125.085],
    ["M9", 768.750, 129.085],
    ["M9", 768.750, 133.085]
]
sources.VSS = [
    ["M9", 50.000, 21.085],
    ["M9", 50.000, 25.085],
    ["M9", 50.000, 29.085],
    ["M9", 50.000, 33.085],
    ["M9", 37.500, 21.085],
    ["M9", 37.500, 25.085],
    ["M9", 37.500, 29.085],
    ["M9", 37.500, 33.085],
    ["M9", 100.000, 21.085],
    ["M9", 100.000, 25.085],
    ["M9", 100.000, 29.085],
    ["M9", 100.000, 33.085],
    ["M9", 87.500, 21.085],
    ["M9", 87.500, 25.085],
    ["M9", 87.500, 29.085],
    ["M9", 87.500, 33.085],
    ["M9", 150.000, 21.085],
    ["M9", 150.000, 25.085],
    ["M9", 150.000, 29.085],
    ["M9", 150.000, 33.085],
    ["M9", 137.500, 21.085],
    ["M9", 137.500, 25.085],
    ["M9", 137.500, 29.085],
    ["M9", 137.500, 33.085],
    ["M9", 200.000, 21.085],
    ["M9", 200.000, 25.085],
    ["M9", 200.000, 29.085],
    ["M9", 200.000, 33.085],
    ["M9", 187.500, 21.085],
    ["M9", 187.500, 25.085],
    ["M9", 187.500, 29.085],
    ["M9", 187.500, 33.085],
    ["M9", 250.000, 21.085],
    ["M9", 250.000, 25.085],
    ["M9", 250.000, 29.085],
    ["M9", 250.000, 33.085],
    ["M9", 237.500, 21.085],
    ["M9", 237.500, 25.085],
    ["M9", 237.500, 29.085],
    ["M9", 237.500, 33.085],
    ["M9", 300.000, 21.085],
    ["M9", 300.000, 25.085],
    ["M9", 300.000, 29.085],
    ["M9", 300.000, 33.085],
    ["M9", 287.500, 21.085],
    ["M9", 287.500, 25.085],
    ["M9", 287.500, 29.085],
    ["M9", 287.500, 33.085],
    ["M9", 350.000, 21.085],
    ["M9", 350.000, 25.085],
    ["M9", 350.000, 29.085],
    ["M9", 350.000, 33.085],
    ["M9", 337.500, 21.085],
    ["M9", 337.500, 25.085],
    ["M9", 337.500, 29.085],
    ["M9", 337.500, 33.085],
    ["M9", 400.000, 21.085],
    ["M9", 400.000, 25.085],
    ["M9", 400.000, 29.085],
    ["M9", 400.000, 33.085],
    ["M9", 387.500, 21.085],
    ["M9", 387.500, 25.085],
    ["M9", 387.500, 29.085],
    ["M9", 387.500, 33.085],
    ["M9", 450.000, 21.085],
    ["M9", 450.000, 25.085],
    ["M9", 450.000, 29.085],
    ["M9", 450.000, 33.085],
    ["M9", 437.500, 21.085],
    ["M9", 437.500, 25.085],
    ["M9", 437.500, 29.085],
    ["M9", 437.500, 33.085],
    ["M9", 500.000, 21.085],
    ["M9", 500.000, 25.085],
    ["M9", 500.000, 29.085],
    ["M9", 500.000, 33.085],
    ["M9", 487.500, 21.085],
    ["M9", 487.500, 25.085],
    ["M9", 487.500, 29.085],
    ["M9", 487.500, 33.085],
    ["M9", 550.000, 21.085],
    ["M9", 550.000, 25.085],
    ["M9", 550.000, 29.085],
    ["M9", 550.000, 33.085],
    ["M9", 537.500, 21.085],
    ["M9", 537.500, 25.085],
    ["M9", 537.500, 29.085],
    ["M9", 537.500, 33.085],
    ["M9", 600.000, 21.085],
    ["M9", 600.000, 25.085],
    ["M9", 600.000, 29.085],
    ["M9", 600.000, 33.085],
    ["M9", 587.500, 21.085],
    ["M9", 587.500, 25.085],
    ["M9", 587.500, 29.085],
    ["M9", 587.500, 33.085],
    ["M9", 650.000, 21.085],
    ["M9", 650.000, 25.085],
    ["M9", 650.000, 29.085],
    ["M9", 650.000, 33.085],
    ["M9", 637.500, 21.085],
    ["M9", 637.500, 25.085],
    ["M9", 637.500, 29.085],
    ["M9", 637.500, 33.085],
    ["M9", 700.000, 21.085],
    ["M9", 700.000, 25.085],
    ["M9", 700.000, 29.085],
    ["M9", 700.000, 33.085],
    ["M9", 687.500, 21.085],
    ["M9", 687.500, 25.085],
    ["M9", 687.500, 29.085],
    ["M9", 687.500, 33.085],
    ["M9", 750.000, 21.085],
    ["M9", 750.000, 25.085],
    ["M9", 750.000, 29.085],
    ["M9", 750.000, 33.085],
    ["M9", 737.500, 21.085],
    ["M9", 737.500, 25.085],
    ["M9", 737.500, 29.085],
    ["M9", 737.500, 33.085],
    ["M9", 25.000, 71.085],
    ["M9", 25.000, 75.085],
    ["M9", 25.000, 79.085],
    ["M9", 25.000, 83.085],
    ["M9", 12.500, 71.085],
    ["M9", 12.500, 75.085],
    ["M9", 12.500, 79.085],
    ["M9", 12.500, 83.085],
    ["M9", 75.000, 71.085],
    ["M9", 75.000, 75.085],
    ["M9", 75.000, 79.085],
    ["M9", 75.000, 83.085],
    ["M9", 62.500, 71.085],
    ["M9", 62.500, 75.085],
    ["M9", 62.500, 79.085],
    ["M9", 62.500, 83.085],
    ["M9", 125.000, 71.085],
    ["M9", 125.000, 75.085],
    ["M9", 125.000, 79.085],
    ["M9", 125.000, 83.085],
    ["M9", 112.500, 71.085],
    ["M9", 112.500, 75.085],
    ["M9", 112.500, 79.085],
    ["M9", 112.500, 83.085],
    ["M9", 175.000, 71.085],
    ["M9", 175.000, 75.085],
    ["M9", 175.000, 79.085],
    ["M9", 175.000, 83.085],
    ["M9", 162.500, 71.085],
    ["M9", 162.500, 75.085],
    ["M9", 162.500, 79.085],
    ["M9", 162.500, 83.085],
    ["M9", 225.000, 71.085],
    ["M9", 225.000, 75.085],
    ["M9", 225.000, 79.085],
    ["M9", 225.000, 83.085],
    ["M9", 212.500, 71.085],
    ["M9", 212.500, 75.085],
    ["M9", 212.500, 79.085],
    ["M9", 212.500, 83.085],
    ["M9", 275.000, 71.085],
    ["M9", 275.000, 75.085],
    ["M9", 275.000, 79.085],
    ["M9", 275.000, 83.085],
    ["M9", 262.500, 71.085],
    ["M9", 262.500, 75.085],
    ["M9", 262.500, 79.085],
    ["M9", 262.500, 83.085],
    ["M9", 325.000, 71.085],
    ["M9", 325.000, 75.085],
    ["M9", 325.000, 79.085],
    ["M9", 325.000, 83.085],
    ["M9", 312.500, 71.085],
    ["M9", 312.500, 75.085],
    ["M9", 312.500, 79.085],
    ["M9", 312.500, 83.085],
    ["M9", 375.000, 71.085],
    ["M9", 375.000, 75.085],
    ["M9", 375.000, 79.085],
    ["M9", 375.000, 83.085],
    ["M9", 362.500, 71.085],
    ["M9", 362.500, 75.085],
    ["M9", 362.500, 79.085],
    ["M9", 362.500, 83.085],
    ["M9", 425.000, 71.085],
    ["M9", 425.000, 75.085],
    ["M9", 425.000, 79.085],
    ["M9", 425.000, 83.085],
    ["M9", 412.500, 71.085],
    ["M9", 412.500, 75.085],
    ["M9", 412.500, 79.085],
    ["M9", 412.500, 83.085],
    ["M9", 475.000, 71.085],
    ["M9", 475.000, 75.085],
    ["M9", 475.000, 79.085],
    ["M9", 475.000, 83.085],
    ["M9", 462.500, 71.085],
    ["M9", 462.500, 75.085],
    ["M9", 462.500, 79.085],
    ["M9", 462.500, 83.085],
    ["M9", 525.000, 71.085],
    ["M9", 525.000, 75.085],
    ["M9", 525.000, 79.085],
    ["M9", 525.000, 83.085],
    ["M9", 512.500, 71.085],
    ["M9", 512.500, 75.085],
    ["M9", 512.500, 79.085],
    ["M9", 512.500, 83.085],
    ["M9", 575.000, 71.085],
    ["M9", 575.000, 75.085],
    ["M9", 575.000, 79.085],
    ["M9", 575.000, 83.085],
    ["M9", 562.500, 71.085],
    ["M9", 562.500, 75.085],
    ["M9", 562.500, 79.085],
    ["M9", 562.500, 83.085],
    ["M9", 625.000, 71.085],
    ["M9", 625.000, 75.085],
    ["M9", 625.000, 79.085],
    ["M9", 625.000, 83.085],
    ["M9", 612.500, 71.085],
    ["M9", 612.500, 75.085],
    ["M9", 612.500, 79.085],
    ["M9", 612.500, 83.085],
    ["M9", 675.000, 71.085],
    ["M9", 675.000, 75.085],
    ["M9", 675.000, 79.085],
    ["M9", 675.000, 83.085],
    ["M9", 662.500, 71.085],
    ["M9", 662.500, 75.085],
    ["M9", 662.500, 79.085],
    ["M9", 662.500, 83.085],
    ["M9", 725.000, 71.085],
    ["M9", 725.000, 75.085],
    ["M9", 725.000, 79.085],
    ["M9", 725.000, 83.085],
    ["M9", 712.500, 71.085],
    ["M9", 712.500, 75.085],
    ["M9", 712.500, 79.085],
    ["M9", 712.500, 83.085],
    ["M9", 775.000, 71.085],
    ["M9", 775.000, 75.085],
    ["M9", 775.000, 79.085],
    ["M9", 775.000, 83.085],
    ["M9", 762.500, 71.085],
    ["M9", 762.500, 75.085],
    ["M9", 762.500, 79.085],
    ["M9", 762.500, 83.085],
    ["M9", 50.000, 121.085],
    ["M9", 50.000, 125.085],
    ["M9", 50.000, 129.085],
    ["M9", 50.000, 133.085],
    ["M9", 37.500, 121.085],
    ["M9", 37.500, 125.085],
    ["M9", 37.500, 129.085],
    ["M9", 37.500, 133.085],
    ["M9", 100.000, 121.085],
    ["M9", 100.000, 125.085],
    ["M9", 100.000, 129.085],
    ["M9", 100.000, 133.085],
    ["M9", 87.500, 121.085],
    ["M9", 87.500, 125.085],
    ["M9", 87.500, 129.085],
    ["M9", 87.500, 133.085],
    ["M9", 150.000, 121.085],
    ["M9", 150.000, 125.085],
    ["M9", 150.000, 129.085],
    ["M9", 150.000, 133.085],
    ["M9", 137.500, 121.085],
    ["M9", 137.500, 125.085],
    ["M9", 137.500, 129.085],
    ["M9", 137.500, 133.085],
    ["M9", 200.000, 121.085],
    ["M9", 200.000, 125.085],
    ["M9", 200.000, 129.085],
    ["M9", 200.000, 133.085],
    ["M9", 187.500, 121.085],
    ["M9", 187.500, 125.085],
    ["M9", 187.500, 129.085],
    ["M9", 187.500, 133.085],
    ["M9", 250.000, 121.085],
    ["M9", 250.000, 125.085],
    ["M9", 250.000, 129.085],
    ["M9", 250.000, 133.085],
    ["M9", 237.500, 121.085],
    ["M9", 237.500, 125.085],
    ["M9", 237.500, 129.085],
    ["M9", 237.500, 133.085],
    ["M9", 300.000, 121.085],
    ["M9", 300.000, 125.085],
    ["M9", 300.000, 129.085],
    ["M9", 300.000, 133.085],
    ["M9", 287.500, 121.085],
    ["M9", 287.500, 125.085],
    ["M9", 287.500, 129.085],
    ["M9", 287.500, 133.085],
    ["M9", 350.000, 121.085],
    ["M9", 350.000, 125.085],
    ["M9", 350.000, 129.085],
    ["M9", 350.000, 133.085],
    ["M9", 337.500, 121.085],
    ["M9", 337.500, 125.085],
    ["M9", 337.500, 129.085],
    ["M9", 337.500, 133.085],
    ["M9", 400.000, 121.085],
    ["M9", 400.000, 125.085],
    ["M9", 400.000, 129.085],
    ["M9", 400.000, 133.085],
    ["M9", 387.500, 121.085],
    ["M9", 387.500, 125.085],
    ["M9", 387.500, 129.085],
    ["M9", 387.500, 133.085],
    ["M9", 450.000, 121.085],
    ["M9", 450.000, 125.085],
    ["M9", 450.000, 129.085],
    ["M9", 450.000, 133.085],
    ["M9", 437.500, 121.085],
    ["M9", 437.500, 125.085],
    ["M9", 437.500, 129.085],
    ["M9", 437.500, 133.085],
    ["M9", 500.000, 121.085],
    ["M9", 500.000, 125.085],
    ["M9", 500.000, 129.085],
    ["M9", 500.000, 133.085],
    ["M9", 487.500, 121.085],
    ["M9", 487.500, 125.085],
    ["M9", 487.500, 129.085],
    ["M9", 487.500, 133.085],
    ["M9", 550.000, 121.085],
    ["M9", 550.000, 125.085],
    ["M9", 550.000, 129.085],
    ["M9", 550.000, 133.085],
    ["M9", 537.500, 121.085],
    ["M9", 537.500, 125.085],
    ["M9", 537.500, 129.085],
    ["M9", 537.500, 133.085],
    ["M9", 600.000, 121.085],
    ["M9", 600.000, 125.085],
    ["M9", 600.000, 129.085],
    ["M9", 600.000, 133.085],
    ["M9", 587.500, 121.085],
    ["M9", 587.500, 125.085],
    ["M9", 587.500, 129.085],
    ["M9", 587.500, 133.085],
    ["M9", 650.000, 121.085],
    ["M9", 650.000, 125.085],
    ["M9", 650.000, 129.085],
    ["M9", 650.000, 133.085],
    ["M9", 637.500, 121.085],
    ["M9", 637.500, 125.085],
    ["M9", 637.500, 129.085],
    ["M9", 637.500, 133.085],
    ["M9", 700.000, 121.085],
    ["M9", 700.000, 125.085],
    ["M9", 700.000, 129.085],
    ["M9", 700.000, 133.085],
    ["M9", 687.500, 121.085],
    ["M9", 687.500, 125.085],
    ["M9", 687.500, 129.085],
    ["M9", 687.500, 133.085],
    ["M9", 750.000, 121.085],
    ["M9", 750.000, 125.085],
    ["M9", 750.000, 129.085],
    ["M9", 750.000, 133.085],
    ["M9", 737.500, 121.085],
    ["M9", 737.500, 125.085],
    ["M9", 737.500, 129.085],
    ["M9", 737.500, 133.085]
]
