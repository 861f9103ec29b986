# A 1 um pad filler whose IOVDD rail is cut down to one 0.5 um Metal3 stripe, against two 25.5 um stripes
# on each of Metal3 to TopMetal1 and two 22.5 um TopMetal2 stripes in the kit's filler
VERSION 5.8 ;
MACRO narrow_Filler200
    CLASS PAD SPACER ;
    ORIGIN 0.000 0.000 ;
    SIZE 1.000 BY 180.000 ;
    SYMMETRY X Y R90 ;
  PIN iovdd
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 78.500 1.000 79.000 ;
    END
  END iovdd
  PIN iovss
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 7.000 1.000 32.500 ;
        RECT 0.000 126.000 1.000 134.000 ;
        RECT 0.000 34.500 1.000 60.000 ;
      LAYER Metal4 ;
        RECT 0.000 7.000 1.000 32.500 ;
        RECT 0.000 126.000 1.000 134.000 ;
        RECT 0.000 34.500 1.000 60.000 ;
      LAYER Metal5 ;
        RECT 0.000 7.000 1.000 32.500 ;
        RECT 0.000 126.000 1.000 134.000 ;
        RECT 0.000 34.500 1.000 60.000 ;
      LAYER TopMetal1 ;
        RECT 0.000 7.000 1.000 32.500 ;
        RECT 0.000 126.000 1.000 134.000 ;
        RECT 0.000 34.500 1.000 60.000 ;
      LAYER TopMetal2 ;
        RECT 0.000 8.500 1.000 31.000 ;
        RECT 0.000 127.500 1.000 132.500 ;
        RECT 0.000 36.000 1.000 58.500 ;
    END
  END iovss
END narrow_Filler200
END LIBRARY
