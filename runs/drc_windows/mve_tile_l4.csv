# Written by flow/drc_coverage.py (make drc-coverage DRC_LEVEL=mve_tile_l4) from sign-off's DRC draws.
window,x0_um,y0_um,x1_um,y1_um,kind,seeds,result
c00r00,0.000,0.000,9.792,9.504,tile,,unchecked
c01r00,9.792,0.000,19.584,9.504,tile,default 3 4 8,pass
c02r00,19.584,0.000,29.376,9.504,tile,2 6 9,pass
c03r00,29.376,0.000,39.168,9.504,tile,default 2 4 8,pass
c04r00,39.168,0.000,48.960,9.504,tile,default 4 7 8,pass
c05r00,48.960,0.000,58.752,9.504,tile,6,pass
c06r00,58.752,0.000,68.544,9.504,tile,default 3 6 7 9,pass
c07r00,68.544,0.000,78.336,9.504,tile,6 7 8,pass
c08r00,78.336,0.000,88.128,9.504,tile,4 6 7 8,pass
c09r00,88.128,0.000,97.920,9.504,tile,,unchecked
c10r00,97.920,0.000,107.712,9.504,tile,,unchecked
c11r00,107.712,0.000,117.504,9.504,tile,default 6,pass
c12r00,117.504,0.000,127.296,9.504,tile,default 2 3 6 7,pass
c13r00,127.296,0.000,137.088,9.504,tile,5,pass
c14r00,137.088,0.000,146.880,9.504,tile,,unchecked
c00r01,0.000,9.504,9.792,19.008,tile,4 5,pass
c01r01,9.792,9.504,19.584,19.008,tile,4 5 6,pass
c02r01,19.584,9.504,29.376,19.008,tile,9,pass
c03r01,29.376,9.504,39.168,19.008,tile,3 4,pass
c04r01,39.168,9.504,48.960,19.008,tile,6,pass
c05r01,48.960,9.504,58.752,19.008,tile,,unchecked
c06r01,58.752,9.504,68.544,19.008,tile,4 5 7,pass
c07r01,68.544,9.504,78.336,19.008,tile,default 3 4 7,pass
c08r01,78.336,9.504,88.128,19.008,tile,4 6,pass
c09r01,88.128,9.504,97.920,19.008,tile,,unchecked
c10r01,97.920,9.504,107.712,19.008,tile,7,pass
c11r01,107.712,9.504,117.504,19.008,tile,4 9,pass
c12r01,117.504,9.504,127.296,19.008,tile,2 5 7,pass
c13r01,127.296,9.504,137.088,19.008,tile,2,pass
c14r01,137.088,9.504,146.880,19.008,tile,,unchecked
c00r02,0.000,19.008,9.792,28.512,tile,3,pass
c01r02,9.792,19.008,19.584,28.512,tile,4 7,pass
c02r02,19.584,19.008,29.376,28.512,tile,3 9,pass
c03r02,29.376,19.008,39.168,28.512,tile,2 4 5 7,pass
c04r02,39.168,19.008,48.960,28.512,tile,,unchecked
c05r02,48.960,19.008,58.752,28.512,tile,5,pass
c06r02,58.752,19.008,68.544,28.512,tile,7,pass
c07r02,68.544,19.008,78.336,28.512,tile,2 6 9,pass
c08r02,78.336,19.008,88.128,28.512,tile,6 8,pass
c09r02,88.128,19.008,97.920,28.512,tile,,unchecked
c10r02,97.920,19.008,107.712,28.512,tile,default 4,pass
c11r02,107.712,19.008,117.504,28.512,tile,9,pass
c12r02,117.504,19.008,127.296,28.512,tile,default 3 5 7,pass
c13r02,127.296,19.008,137.088,28.512,tile,4 5,pass
c14r02,137.088,19.008,146.880,28.512,tile,,unchecked
c00r03,0.000,28.512,9.792,38.016,tile,,unchecked
c01r03,9.792,28.512,19.584,38.016,tile,,unchecked
c02r03,19.584,28.512,29.376,38.016,tile,,unchecked
c03r03,29.376,28.512,39.168,38.016,tile,2 3 6,pass
c04r03,39.168,28.512,48.960,38.016,tile,default 3 4 7,pass
c05r03,48.960,28.512,58.752,38.016,tile,,unchecked
c06r03,58.752,28.512,68.544,38.016,tile,6 8 9,pass
c07r03,68.544,28.512,78.336,38.016,tile,default 9,pass
c08r03,78.336,28.512,88.128,38.016,tile,default,pass
c09r03,88.128,28.512,97.920,38.016,tile,2,pass
c10r03,97.920,28.512,107.712,38.016,tile,default 2 9,pass
c11r03,107.712,28.512,117.504,38.016,tile,2 5 8,pass
c12r03,117.504,28.512,127.296,38.016,tile,2 5,pass
c13r03,127.296,28.512,137.088,38.016,tile,3 6 7 8,pass
c14r03,137.088,28.512,146.880,38.016,tile,2 5,pass
c00r04,0.000,38.016,9.792,47.520,tile,6,pass
c01r04,9.792,38.016,19.584,47.520,tile,5 6 8,pass
c02r04,19.584,38.016,29.376,47.520,tile,8,pass
c03r04,29.376,38.016,39.168,47.520,tile,4 8,pass
c04r04,39.168,38.016,48.960,47.520,tile,default 4 8,pass
c05r04,48.960,38.016,58.752,47.520,tile,2 3 6 8 9,pass
c06r04,58.752,38.016,68.544,47.520,tile,,unchecked
c07r04,68.544,38.016,78.336,47.520,tile,2 9,pass
c08r04,78.336,38.016,88.128,47.520,tile,default 7 9,pass
c09r04,88.128,38.016,97.920,47.520,tile,default 4 7 8,pass
c10r04,97.920,38.016,107.712,47.520,tile,2 3 4 7 8,pass
c11r04,107.712,38.016,117.504,47.520,tile,2 6,pass
c12r04,117.504,38.016,127.296,47.520,tile,2 5 8 9,pass
c13r04,127.296,38.016,137.088,47.520,tile,default 3 6,pass
c14r04,137.088,38.016,146.880,47.520,tile,7,pass
c00r05,0.000,47.520,9.792,57.024,tile,2 3 6 9,pass
c01r05,9.792,47.520,19.584,57.024,tile,4 8,pass
c02r05,19.584,47.520,29.376,57.024,tile,default,pass
c03r05,29.376,47.520,39.168,57.024,tile,3 7 9,pass
c04r05,39.168,47.520,48.960,57.024,tile,default 2 3 7 8,pass
c05r05,48.960,47.520,58.752,57.024,tile,default 7 8 9,pass
c06r05,58.752,47.520,68.544,57.024,tile,4 5 6 7 9,pass
c07r05,68.544,47.520,78.336,57.024,tile,default,pass
c08r05,78.336,47.520,88.128,57.024,tile,2 3 8,pass
c09r05,88.128,47.520,97.920,57.024,tile,2 3 6 8,pass
c10r05,97.920,47.520,107.712,57.024,tile,4 5 9,pass
c11r05,107.712,47.520,117.504,57.024,tile,7,pass
c12r05,117.504,47.520,127.296,57.024,tile,3 4 6 8 9,pass
c13r05,127.296,47.520,137.088,57.024,tile,4 5,pass
c14r05,137.088,47.520,146.880,57.024,tile,,unchecked
c00r06,0.000,57.024,9.792,66.528,tile,2 3,pass
c01r06,9.792,57.024,19.584,66.528,tile,default 4 5 9,pass
c02r06,19.584,57.024,29.376,66.528,tile,,unchecked
c03r06,29.376,57.024,39.168,66.528,tile,default,pass
c04r06,39.168,57.024,48.960,66.528,tile,4,pass
c05r06,48.960,57.024,58.752,66.528,tile,default 3 4 5 7 9,pass
c06r06,58.752,57.024,68.544,66.528,tile,default 2 4 8,pass
c07r06,68.544,57.024,78.336,66.528,tile,5 8,pass
c08r06,78.336,57.024,88.128,66.528,tile,2 3 8 9,pass
c09r06,88.128,57.024,97.920,66.528,tile,3 4 5 6,pass
c10r06,97.920,57.024,107.712,66.528,tile,5 6 7 8,pass
c11r06,107.712,57.024,117.504,66.528,tile,3,pass
c12r06,117.504,57.024,127.296,66.528,tile,default 3 5 8,pass
c13r06,127.296,57.024,137.088,66.528,tile,default 3 7,pass
c14r06,137.088,57.024,146.880,66.528,tile,5 6 9,pass
c00r07,0.000,66.528,9.792,76.032,tile,default 2 3 6,pass
c01r07,9.792,66.528,19.584,76.032,tile,2 5,pass
c02r07,19.584,66.528,29.376,76.032,tile,default 4 5 7,pass
c03r07,29.376,66.528,39.168,76.032,tile,2 3 5 7 8,pass
c04r07,39.168,66.528,48.960,76.032,tile,8,pass
c05r07,48.960,66.528,58.752,76.032,tile,,unchecked
c06r07,58.752,66.528,68.544,76.032,tile,2 3 4 8 9,pass
c07r07,68.544,66.528,78.336,76.032,tile,,unchecked
c08r07,78.336,66.528,88.128,76.032,tile,7 9,pass
c09r07,88.128,66.528,97.920,76.032,tile,,unchecked
c10r07,97.920,66.528,107.712,76.032,tile,4,pass
c11r07,107.712,66.528,117.504,76.032,tile,default 5 9,pass
c12r07,117.504,66.528,127.296,76.032,tile,default 2 3 5,pass
c13r07,127.296,66.528,137.088,76.032,tile,,unchecked
c14r07,137.088,66.528,146.880,76.032,tile,4,pass
c00r08,0.000,76.032,9.792,85.536,tile,2 5,pass
c01r08,9.792,76.032,19.584,85.536,tile,5 6 7 8 9,pass
c02r08,19.584,76.032,29.376,85.536,tile,default 2 3 5 6,pass
c03r08,29.376,76.032,39.168,85.536,tile,3 6 8 9,pass
c04r08,39.168,76.032,48.960,85.536,tile,default 2,pass
c05r08,48.960,76.032,58.752,85.536,tile,8,pass
c06r08,58.752,76.032,68.544,85.536,tile,5 9,pass
c07r08,68.544,76.032,78.336,85.536,tile,default 2 3,pass
c08r08,78.336,76.032,88.128,85.536,tile,default 8,pass
c09r08,88.128,76.032,97.920,85.536,tile,,unchecked
c10r08,97.920,76.032,107.712,85.536,tile,,unchecked
c11r08,107.712,76.032,117.504,85.536,tile,4 5 6 9,pass
c12r08,117.504,76.032,127.296,85.536,tile,7,pass
c13r08,127.296,76.032,137.088,85.536,tile,default 7 8 9,pass
c14r08,137.088,76.032,146.880,85.536,tile,7,pass
c00r09,0.000,85.536,9.792,95.040,tile,,unchecked
c01r09,9.792,85.536,19.584,95.040,tile,5 6 9,pass
c02r09,19.584,85.536,29.376,95.040,tile,,unchecked
c03r09,29.376,85.536,39.168,95.040,tile,2 6 9,pass
c04r09,39.168,85.536,48.960,95.040,tile,,unchecked
c05r09,48.960,85.536,58.752,95.040,tile,,unchecked
c06r09,58.752,85.536,68.544,95.040,tile,6,pass
c07r09,68.544,85.536,78.336,95.040,tile,3 5 6 7,pass
c08r09,78.336,85.536,88.128,95.040,tile,,unchecked
c09r09,88.128,85.536,97.920,95.040,tile,,unchecked
c10r09,97.920,85.536,107.712,95.040,tile,,unchecked
c11r09,107.712,85.536,117.504,95.040,tile,2,pass
c12r09,117.504,85.536,127.296,95.040,tile,4 7 9,pass
c13r09,127.296,85.536,137.088,95.040,tile,3,pass
c14r09,137.088,85.536,146.880,95.040,tile,9,pass
