# Written by flow/drc_coverage.py (make drc-coverage DRC_LEVEL=mve_tile) from sign-off's DRC draws.
window,x0_um,y0_um,x1_um,y1_um,kind,seeds,result
c00r00,0.000,0.000,9.874,9.600,tile,3 8 15 22,pass
c01r00,9.874,0.000,19.749,9.600,tile,default 3 4 11 19 21 24,pass
c02r00,19.749,0.000,29.623,9.600,tile,2 5 6 9 10 11 12 13 14 17 23 24,pass
c03r00,29.623,0.000,39.497,9.600,tile,default 2 4 8 10 11 18 19 22 24,pass
c04r00,39.497,0.000,49.371,9.600,tile,4 7 8 15 19 20,pass
c05r00,49.371,0.000,59.246,9.600,tile,default 2 6 13,pass
c06r00,59.246,0.000,69.120,9.600,tile,default 3 5 6 7 9 11 13 14 15 16 17 18 21,pass
c07r00,69.120,0.000,78.994,9.600,tile,6 7 8 12 13 14 16 17,pass
c08r00,78.994,0.000,88.869,9.600,tile,6 7 8 18 19 22 23,pass
c09r00,88.869,0.000,98.743,9.600,tile,3 8 9 11 12 15 19 22 23 24,pass
c10r00,98.743,0.000,108.617,9.600,tile,default 10 15 18 20 23,pass
c11r00,108.617,0.000,118.491,9.600,tile,default 3 6 15 16 22 23,pass
c12r00,118.491,0.000,128.366,9.600,tile,default 6 12 13 15 18 20 21,pass
c13r00,128.366,0.000,138.240,9.600,tile,5 16 17 23 24,pass
c00r01,0.000,9.600,9.874,19.200,tile,4 5 17 20,pass
c01r01,9.874,9.600,19.749,19.200,tile,4 5 6 7 10 12 13 15 18 20 22 23 24,pass
c02r01,19.749,9.600,29.623,19.200,tile,6 9 10 17 18 20 21 23,pass
c03r01,29.623,9.600,39.497,19.200,tile,3 4 11 12 19 22 24,pass
c04r01,39.497,9.600,49.371,19.200,tile,6,pass
c05r01,49.371,9.600,59.246,19.200,tile,12 23,pass
c06r01,59.246,9.600,69.120,19.200,tile,4 5 7 19 24,pass
c07r01,69.120,9.600,78.994,19.200,tile,default 3 4 5 7 9 15 18 21 22 23 24,pass
c08r01,78.994,9.600,88.869,19.200,tile,6 17 19 20 23 24,pass
c09r01,88.869,9.600,98.743,19.200,tile,default 3 8 17 19,pass
c10r01,98.743,9.600,108.617,19.200,tile,7 19 22 23,pass
c11r01,108.617,9.600,118.491,19.200,tile,4 9 11 13 17 19,pass
c12r01,118.491,9.600,128.366,19.200,tile,2 5 7 11 13 14 15 17 18 20 22 24,pass
c13r01,128.366,9.600,138.240,19.200,tile,2 5 7 8 9 10 11 13 14 15 17 18 19 21 23,pass
c00r02,0.000,19.200,9.874,28.800,tile,3 11 21 24,pass
c01r02,9.874,19.200,19.749,28.800,tile,4 7 20 23,pass
c02r02,19.749,19.200,29.623,28.800,tile,3 9 12,pass
c03r02,29.623,19.200,39.497,28.800,tile,2 3 4 5 7 11 13 16 22,pass
c04r02,39.497,19.200,49.371,28.800,tile,22,pass
c05r02,49.371,19.200,59.246,28.800,tile,5 16 20,pass
c06r02,59.246,19.200,69.120,28.800,tile,7 10 14 16 20 24,pass
c07r02,69.120,19.200,78.994,28.800,tile,2 6 9 12 14 16 22,pass
c08r02,78.994,19.200,88.869,28.800,tile,,unchecked
c09r02,88.869,19.200,98.743,28.800,tile,2 3 11 16 20,pass
c10r02,98.743,19.200,108.617,28.800,tile,default 4 5 6 7 15 18 21,pass
c11r02,108.617,19.200,118.491,28.800,tile,5 7 9 10 16 20 21 22,pass
c12r02,118.491,19.200,128.366,28.800,tile,default 3 7 11 12 14 15 16 17 21 22 23,pass
c13r02,128.366,19.200,138.240,28.800,tile,4 5 10 13 14 17 20 21,pass
c00r03,0.000,28.800,9.874,38.400,tile,11 12 16 19 20 23,pass
c01r03,9.874,28.800,19.749,38.400,tile,11 21,pass
c02r03,19.749,28.800,29.623,38.400,tile,6 10 19,pass
c03r03,29.623,28.800,39.497,38.400,tile,2 3 6 10 13 14 16 19 23,pass
c04r03,39.497,28.800,49.371,38.400,tile,default 3 4 7 11 12 13 14 22,pass
c05r03,49.371,28.800,59.246,38.400,tile,12 14 15 17 18 20,pass
c06r03,59.246,28.800,69.120,38.400,tile,6 8 9 12 14 15 17 18 19 21 23 24,pass
c07r03,69.120,28.800,78.994,38.400,tile,default 4 9 11 15 17 20 23,pass
c08r03,78.994,28.800,88.869,38.400,tile,11 15 16 17 23,pass
c09r03,88.869,28.800,98.743,38.400,tile,2 10 23,pass
c10r03,98.743,28.800,108.617,38.400,tile,default 2 3 9 10 13 14 16 19 21,pass
c11r03,108.617,28.800,118.491,38.400,tile,2 5 8 12 15 18,pass
c12r03,118.491,28.800,128.366,38.400,tile,2 5 10 12 15 20 21,pass
c13r03,128.366,28.800,138.240,38.400,tile,3 6 7 8 16 19 20 22 23 24,pass
c00r04,0.000,38.400,9.874,48.000,tile,6 9 10 14 21 24,pass
c01r04,9.874,38.400,19.749,48.000,tile,5 6 8 12 16,pass
c02r04,19.749,38.400,29.623,48.000,tile,8,pass
c03r04,29.623,38.400,39.497,48.000,tile,default 2 4 8 10 12 13 14 16 17,pass
c04r04,39.497,38.400,49.371,48.000,tile,default 4 8 10 11 12 14 16 19 22,pass
c05r04,49.371,38.400,59.246,48.000,tile,2 3 6 8 9 11 13 14 15 17 19 22,pass
c06r04,59.246,38.400,69.120,48.000,tile,6 10 18 21,pass
c07r04,69.120,38.400,78.994,48.000,tile,9 13 18 22,pass
c08r04,78.994,38.400,88.869,48.000,tile,default 6 7 9 11 12 13 20 21 23,pass
c09r04,88.869,38.400,98.743,48.000,tile,default 4 7 8 10 13 15 16 17 20 22 24,pass
c10r04,98.743,38.400,108.617,48.000,tile,2 3 4 7 8 10 12 17 21 22 24,pass
c11r04,108.617,38.400,118.491,48.000,tile,2 4 6 7 9 11 12 15 17 20 21 24,pass
c12r04,118.491,38.400,128.366,48.000,tile,2 5 8 9 11 12 14 15 21,pass
c13r04,128.366,38.400,138.240,48.000,tile,default 3 6 13 15 18 19,pass
c00r05,0.000,48.000,9.874,57.600,tile,2 3 6 9 10 16 17 18 19 21 24,pass
c01r05,9.874,48.000,19.749,57.600,tile,4 8 16 18,pass
c02r05,19.749,48.000,29.623,57.600,tile,default 10 21,pass
c03r05,29.623,48.000,39.497,57.600,tile,3 7 9 13 14 19 21 22,pass
c04r05,39.497,48.000,49.371,57.600,tile,default 2 3 7 8 9 15 18 20,pass
c05r05,49.371,48.000,59.246,57.600,tile,default 2 7 8 9 13 15 17 18 20 23 24,pass
c06r05,59.246,48.000,69.120,57.600,tile,4 5 6 7 9 15 17 19 20 21 22 23,pass
c07r05,69.120,48.000,78.994,57.600,tile,default 8 14 17,pass
c08r05,78.994,48.000,88.869,57.600,tile,2 3 8 10 11 14 19 22 24,pass
c09r05,88.869,48.000,98.743,57.600,tile,2 3 6 8 12 13 16 17 18 22 23,pass
c10r05,98.743,48.000,108.617,57.600,tile,4 5 9 12 16 17 21,pass
c11r05,108.617,48.000,118.491,57.600,tile,5 7 10 12 13 16 18 19 22,pass
c12r05,118.491,48.000,128.366,57.600,tile,default 3 4 6 8 9 10 12 18 21 23 24,pass
c13r05,128.366,48.000,138.240,57.600,tile,4 5 11 13 17 19 23 24,pass
c00r06,0.000,57.600,9.874,67.200,tile,2 3 4 11 13 18 20 21,pass
c01r06,9.874,57.600,19.749,67.200,tile,default 2 4 5 6 9 14 18,pass
c02r06,19.749,57.600,29.623,67.200,tile,15,pass
c03r06,29.623,57.600,39.497,67.200,tile,default 7 10 13 14 16 18 20 21 22 24,pass
c04r06,39.497,57.600,49.371,67.200,tile,4 11,pass
c05r06,49.371,57.600,59.246,67.200,tile,5 7 9 10 12 13 22 24,pass
c06r06,59.246,57.600,69.120,67.200,tile,default 2 4 8 9 12 14 15 17 18 19 20,pass
c07r06,69.120,57.600,78.994,67.200,tile,5 8 10 15 17 18 20 22,pass
c08r06,78.994,57.600,88.869,67.200,tile,13 22 24,pass
c09r06,88.869,57.600,98.743,67.200,tile,,unchecked
c10r06,98.743,57.600,108.617,67.200,tile,5 6 7 8 11 15 16 19 21,pass
c11r06,108.617,57.600,118.491,67.200,tile,2 3 4 10 16 21,pass
c12r06,118.491,57.600,128.366,67.200,tile,default 3 5 8 11 14 16 17 19 22 23 24,pass
c13r06,128.366,57.600,138.240,67.200,tile,,unchecked
c00r07,0.000,67.200,9.874,76.800,tile,default 2 3 6 12,pass
c01r07,9.874,67.200,19.749,76.800,tile,2 5 10 13 16 20 23 24,pass
c02r07,19.749,67.200,29.623,76.800,tile,default 4 5 7 11 12 13 16 17 20 23,pass
c03r07,29.623,67.200,39.497,76.800,tile,2 3 5 7 8 10 13 16 18 20 22,pass
c04r07,39.497,67.200,49.371,76.800,tile,3 8 10 12 14,pass
c05r07,49.371,67.200,59.246,76.800,tile,18 19 24,pass
c06r07,59.246,67.200,69.120,76.800,tile,2 3 4 8 9 11 18 19 24,pass
c07r07,69.120,67.200,78.994,76.800,tile,default 2 7 10 14 16 18 19 23 24,pass
c08r07,78.994,67.200,88.869,76.800,tile,15 19,pass
c09r07,88.869,67.200,98.743,76.800,tile,21,pass
c10r07,98.743,67.200,108.617,76.800,tile,default 4 9 13 18 22,pass
c11r07,108.617,67.200,118.491,76.800,tile,default 9 11 13 14 15 20 22,pass
c12r07,118.491,67.200,128.366,76.800,tile,default 2 3 5 11 24,pass
c13r07,128.366,67.200,138.240,76.800,tile,,unchecked
c00r08,0.000,76.800,9.874,86.400,tile,2 5 10 12 22 23,pass
c01r08,9.874,76.800,19.749,86.400,tile,5 6 7 8 9 11 14 15 16 17 18 19 21 23 24,pass
c02r08,19.749,76.800,29.623,86.400,tile,3 5 6,pass
c03r08,29.623,76.800,39.497,86.400,tile,3 4 6 8 9 12 13 14 17 19 21 24,pass
c04r08,39.497,76.800,49.371,86.400,tile,default,pass
c05r08,49.371,76.800,59.246,86.400,tile,8 16,pass
c06r08,59.246,76.800,69.120,86.400,tile,2 4 5 6 7 9 10 11 12 14 15 16 18 20 21 23 24,pass
c07r08,69.120,76.800,78.994,86.400,tile,default 2 10 12 14 15,pass
c08r08,78.994,76.800,88.869,86.400,tile,,unchecked
c09r08,88.869,76.800,98.743,86.400,tile,14,pass
c10r08,98.743,76.800,108.617,86.400,tile,14 20 21,pass
c11r08,108.617,76.800,118.491,86.400,tile,4 5 6 9 11 13 14 17 20 23,pass
c12r08,118.491,76.800,128.366,86.400,tile,7,pass
c13r08,128.366,76.800,138.240,86.400,tile,,unchecked
