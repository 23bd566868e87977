# written by make_case.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rrb
  FOREIGN rrb 0 0 ;
  CLASS BLOCK ;
  SIZE 290.412 BY 195.21 ;
  PIN bklg_state[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.752 195.126 196.776 195.21 ;
    END
  END bklg_state[0]
  PIN bklg_state[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.56 195.126 196.584 195.21 ;
    END
  END bklg_state[1]
  PIN bklg_tenant[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.128 195.126 202.152 195.21 ;
    END
  END bklg_tenant[0]
  PIN bklg_tenant[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.32 195.126 202.344 195.21 ;
    END
  END bklg_tenant[1]
  PIN bklg_tenant[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.936 195.126 201.96 195.21 ;
    END
  END bklg_tenant[2]
  PIN bklg_tenant[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.36 195.126 201.384 195.21 ;
    END
  END bklg_tenant[3]
  PIN bklg_tenant[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.552 195.126 201.576 195.21 ;
    END
  END bklg_tenant[4]
  PIN bklg_tenant[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.744 195.126 201.768 195.21 ;
    END
  END bklg_tenant[5]
  PIN bklg_tenant[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.088 195.126 203.112 195.21 ;
    END
  END bklg_tenant[6]
  PIN bklg_tenant[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.896 195.126 202.92 195.21 ;
    END
  END bklg_tenant[7]
  PIN bklg_tenant[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.512 195.126 202.536 195.21 ;
    END
  END bklg_tenant[8]
  PIN bklg_tenant[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.704 195.126 202.728 195.21 ;
    END
  END bklg_tenant[9]
  PIN bklg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.944 195.126 196.968 195.21 ;
    END
  END bklg_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.976 0 3 0.084 ;
    END
  END clk
  PIN deq_class[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.904 195.126 197.928 195.21 ;
    END
  END deq_class[0]
  PIN deq_class[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.864 195.126 198.888 195.21 ;
    END
  END deq_class[1]
  PIN deq_class[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.136 195.126 197.16 195.21 ;
    END
  END deq_class[2]
  PIN deq_group[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.096 195.126 198.12 195.21 ;
    END
  END deq_group[0]
  PIN deq_group[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.44 195.126 199.464 195.21 ;
    END
  END deq_group[1]
  PIN deq_group[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.4 195.126 200.424 195.21 ;
    END
  END deq_group[2]
  PIN deq_group[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.288 195.126 198.312 195.21 ;
    END
  END deq_group[3]
  PIN deq_group[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.056 195.126 199.08 195.21 ;
    END
  END deq_group[4]
  PIN deq_group[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.328 195.126 197.352 195.21 ;
    END
  END deq_group[5]
  PIN deq_group[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.016 195.126 200.04 195.21 ;
    END
  END deq_group[6]
  PIN deq_length[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.4 195.126 128.424 195.21 ;
    END
  END deq_length[0]
  PIN deq_length[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.856 195.126 131.88 195.21 ;
    END
  END deq_length[10]
  PIN deq_length[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.704 195.126 130.728 195.21 ;
    END
  END deq_length[11]
  PIN deq_length[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.744 195.126 129.768 195.21 ;
    END
  END deq_length[12]
  PIN deq_length[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.552 195.126 129.576 195.21 ;
    END
  END deq_length[13]
  PIN deq_length[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.784 195.126 128.808 195.21 ;
    END
  END deq_length[14]
  PIN deq_length[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.592 195.126 128.616 195.21 ;
    END
  END deq_length[1]
  PIN deq_length[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.208 195.126 128.232 195.21 ;
    END
  END deq_length[2]
  PIN deq_length[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.016 195.126 128.04 195.21 ;
    END
  END deq_length[3]
  PIN deq_length[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.936 195.126 129.96 195.21 ;
    END
  END deq_length[4]
  PIN deq_length[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.128 195.126 130.152 195.21 ;
    END
  END deq_length[5]
  PIN deq_length[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.896 195.126 130.92 195.21 ;
    END
  END deq_length[6]
  PIN deq_length[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.008 195.126 133.032 195.21 ;
    END
  END deq_length[7]
  PIN deq_length[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.472 195.126 131.496 195.21 ;
    END
  END deq_length[8]
  PIN deq_length[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.048 195.126 132.072 195.21 ;
    END
  END deq_length[9]
  PIN deq_port
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.824 195.126 199.848 195.21 ;
    END
  END deq_port
  PIN deq_tenant[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.976 195.126 201 195.21 ;
    END
  END deq_tenant[0]
  PIN deq_tenant[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.168 195.126 201.192 195.21 ;
    END
  END deq_tenant[1]
  PIN deq_tenant[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.784 195.126 200.808 195.21 ;
    END
  END deq_tenant[2]
  PIN deq_tenant[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.672 195.126 198.696 195.21 ;
    END
  END deq_tenant[3]
  PIN deq_tenant[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.632 195.126 199.656 195.21 ;
    END
  END deq_tenant[4]
  PIN deq_tenant[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.208 195.126 200.232 195.21 ;
    END
  END deq_tenant[5]
  PIN deq_tenant[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.48 195.126 198.504 195.21 ;
    END
  END deq_tenant[6]
  PIN deq_tenant[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.248 195.126 199.272 195.21 ;
    END
  END deq_tenant[7]
  PIN deq_tenant[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.712 195.126 197.736 195.21 ;
    END
  END deq_tenant[8]
  PIN deq_tenant[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.592 195.126 200.616 195.21 ;
    END
  END deq_tenant[9]
  PIN deq_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.52 195.126 197.544 195.21 ;
    END
  END deq_valid
  PIN elig_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.888 195.126 87.912 195.21 ;
    END
  END elig_data[0]
  PIN elig_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.696 195.126 87.72 195.21 ;
    END
  END elig_data[10]
  PIN elig_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.08 195.126 88.104 195.21 ;
    END
  END elig_data[11]
  PIN elig_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.272 195.126 88.296 195.21 ;
    END
  END elig_data[12]
  PIN elig_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.464 195.126 88.488 195.21 ;
    END
  END elig_data[13]
  PIN elig_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.656 195.126 88.68 195.21 ;
    END
  END elig_data[14]
  PIN elig_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.12 195.126 87.144 195.21 ;
    END
  END elig_data[15]
  PIN elig_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.848 195.126 88.872 195.21 ;
    END
  END elig_data[1]
  PIN elig_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.04 195.126 89.064 195.21 ;
    END
  END elig_data[2]
  PIN elig_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.808 195.126 89.832 195.21 ;
    END
  END elig_data[3]
  PIN elig_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.616 195.126 89.64 195.21 ;
    END
  END elig_data[4]
  PIN elig_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.232 195.126 89.256 195.21 ;
    END
  END elig_data[5]
  PIN elig_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.192 195.126 90.216 195.21 ;
    END
  END elig_data[6]
  PIN elig_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90 195.126 90.024 195.21 ;
    END
  END elig_data[7]
  PIN elig_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.384 195.126 90.408 195.21 ;
    END
  END elig_data[8]
  PIN elig_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.424 195.126 89.448 195.21 ;
    END
  END elig_data[9]
  PIN elig_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.312 195.126 87.336 195.21 ;
    END
  END elig_ready
  PIN elig_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.504 195.126 87.528 195.21 ;
    END
  END elig_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 65.424 290.412 65.448 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 66.576 290.412 66.6 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 66.384 290.412 66.408 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 66.192 290.412 66.216 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 66 290.412 66.024 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 65.808 290.412 65.832 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 65.616 290.412 65.64 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 65.232 290.412 65.256 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 65.04 290.412 65.064 ;
    END
  END ring_in_data[16]
  PIN ring_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 64.848 290.412 64.872 ;
    END
  END ring_in_data[17]
  PIN ring_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 64.656 290.412 64.68 ;
    END
  END ring_in_data[18]
  PIN ring_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 64.464 290.412 64.488 ;
    END
  END ring_in_data[19]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 64.272 290.412 64.296 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 64.08 290.412 64.104 ;
    END
  END ring_in_data[20]
  PIN ring_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 63.888 290.412 63.912 ;
    END
  END ring_in_data[21]
  PIN ring_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 63.696 290.412 63.72 ;
    END
  END ring_in_data[22]
  PIN ring_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 63.504 290.412 63.528 ;
    END
  END ring_in_data[23]
  PIN ring_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 63.312 290.412 63.336 ;
    END
  END ring_in_data[24]
  PIN ring_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 63.12 290.412 63.144 ;
    END
  END ring_in_data[25]
  PIN ring_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 62.928 290.412 62.952 ;
    END
  END ring_in_data[26]
  PIN ring_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 62.736 290.412 62.76 ;
    END
  END ring_in_data[27]
  PIN ring_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 62.544 290.412 62.568 ;
    END
  END ring_in_data[28]
  PIN ring_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 62.352 290.412 62.376 ;
    END
  END ring_in_data[29]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 62.16 290.412 62.184 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 61.968 290.412 61.992 ;
    END
  END ring_in_data[30]
  PIN ring_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 61.776 290.412 61.8 ;
    END
  END ring_in_data[31]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 61.584 290.412 61.608 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 61.392 290.412 61.416 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 61.2 290.412 61.224 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 61.008 290.412 61.032 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 60.816 290.412 60.84 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 60.624 290.412 60.648 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 60.432 290.412 60.456 ;
    END
  END ring_in_data[9]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 60.24 290.412 60.264 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 60.048 290.412 60.072 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 59.856 290.412 59.88 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 59.664 290.412 59.688 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 59.472 290.412 59.496 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 59.28 290.412 59.304 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 59.088 290.412 59.112 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 58.896 290.412 58.92 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 58.704 290.412 58.728 ;
    END
  END ring_out_data[16]
  PIN ring_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 58.512 290.412 58.536 ;
    END
  END ring_out_data[17]
  PIN ring_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 58.32 290.412 58.344 ;
    END
  END ring_out_data[18]
  PIN ring_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 58.128 290.412 58.152 ;
    END
  END ring_out_data[19]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 57.936 290.412 57.96 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 57.744 290.412 57.768 ;
    END
  END ring_out_data[20]
  PIN ring_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 57.552 290.412 57.576 ;
    END
  END ring_out_data[21]
  PIN ring_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 57.36 290.412 57.384 ;
    END
  END ring_out_data[22]
  PIN ring_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 57.168 290.412 57.192 ;
    END
  END ring_out_data[23]
  PIN ring_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 56.976 290.412 57 ;
    END
  END ring_out_data[24]
  PIN ring_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 56.784 290.412 56.808 ;
    END
  END ring_out_data[25]
  PIN ring_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 56.592 290.412 56.616 ;
    END
  END ring_out_data[26]
  PIN ring_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 56.4 290.412 56.424 ;
    END
  END ring_out_data[27]
  PIN ring_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 56.208 290.412 56.232 ;
    END
  END ring_out_data[28]
  PIN ring_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 56.016 290.412 56.04 ;
    END
  END ring_out_data[29]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 55.824 290.412 55.848 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 55.632 290.412 55.656 ;
    END
  END ring_out_data[30]
  PIN ring_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 55.44 290.412 55.464 ;
    END
  END ring_out_data[31]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 55.248 290.412 55.272 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 55.056 290.412 55.08 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 54.864 290.412 54.888 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 54.672 290.412 54.696 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 54.48 290.412 54.504 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 54.288 290.412 54.312 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 54.096 290.412 54.12 ;
    END
  END ring_out_data[9]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 53.904 290.412 53.928 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.328 53.712 290.412 53.736 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 0 6.024 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.968 0 133.992 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.16 0 14.184 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.224 0 100.248 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.816 0 108.84 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.408 0 117.432 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.048 0 126.072 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.64 0 134.664 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.232 0 143.256 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.824 0 151.848 0.084 ;
    END
  END scan_in[16]
  PIN scan_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.464 0 160.488 0.084 ;
    END
  END scan_in[17]
  PIN scan_in[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.056 0 169.08 0.084 ;
    END
  END scan_in[18]
  PIN scan_in[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.648 0 177.672 0.084 ;
    END
  END scan_in[19]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.752 0 22.776 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.288 0 186.312 0.084 ;
    END
  END scan_in[20]
  PIN scan_in[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.88 0 194.904 0.084 ;
    END
  END scan_in[21]
  PIN scan_in[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.472 0 203.496 0.084 ;
    END
  END scan_in[22]
  PIN scan_in[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.112 0 212.136 0.084 ;
    END
  END scan_in[23]
  PIN scan_in[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.704 0 220.728 0.084 ;
    END
  END scan_in[24]
  PIN scan_in[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  229.296 0 229.32 0.084 ;
    END
  END scan_in[25]
  PIN scan_in[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.936 0 237.96 0.084 ;
    END
  END scan_in[26]
  PIN scan_in[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.528 0 246.552 0.084 ;
    END
  END scan_in[27]
  PIN scan_in[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  255.12 0 255.144 0.084 ;
    END
  END scan_in[28]
  PIN scan_in[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  263.712 0 263.736 0.084 ;
    END
  END scan_in[29]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.344 0 31.368 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  272.352 0 272.376 0.084 ;
    END
  END scan_in[30]
  PIN scan_in[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  280.944 0 280.968 0.084 ;
    END
  END scan_in[31]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.984 0 40.008 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.576 0 48.6 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.168 0 57.192 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.76 0 65.784 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.4 0 74.424 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.992 0 83.016 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.584 0 91.608 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.432 0 18.456 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.496 0 104.52 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.136 0 113.16 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.728 0 121.752 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.32 0 130.344 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.96 0 138.984 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.552 0 147.576 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.144 0 156.168 0.084 ;
    END
  END scan_out[16]
  PIN scan_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.736 0 164.76 0.084 ;
    END
  END scan_out[17]
  PIN scan_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.376 0 173.4 0.084 ;
    END
  END scan_out[18]
  PIN scan_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.968 0 181.992 0.084 ;
    END
  END scan_out[19]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.072 0 27.096 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.56 0 190.584 0.084 ;
    END
  END scan_out[20]
  PIN scan_out[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.2 0 199.224 0.084 ;
    END
  END scan_out[21]
  PIN scan_out[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.792 0 207.816 0.084 ;
    END
  END scan_out[22]
  PIN scan_out[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.384 0 216.408 0.084 ;
    END
  END scan_out[23]
  PIN scan_out[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  225.024 0 225.048 0.084 ;
    END
  END scan_out[24]
  PIN scan_out[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.616 0 233.64 0.084 ;
    END
  END scan_out[25]
  PIN scan_out[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  242.208 0 242.232 0.084 ;
    END
  END scan_out[26]
  PIN scan_out[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.8 0 250.824 0.084 ;
    END
  END scan_out[27]
  PIN scan_out[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  259.44 0 259.464 0.084 ;
    END
  END scan_out[28]
  PIN scan_out[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  268.032 0 268.056 0.084 ;
    END
  END scan_out[29]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.664 0 35.688 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  276.624 0 276.648 0.084 ;
    END
  END scan_out[30]
  PIN scan_out[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  285.264 0 285.288 0.084 ;
    END
  END scan_out[31]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.256 0 44.28 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.848 0 52.872 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.488 0 61.512 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.08 0 70.104 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.672 0 78.696 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.312 0 87.336 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.904 0 95.928 0.084 ;
    END
  END scan_out[9]
  PIN tck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.728 0 139.752 0.084 ;
    END
  END tck
  PIN tdi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.112 0 140.136 0.084 ;
    END
  END tdi
  PIN tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.072 0 141.096 0.084 ;
    END
  END tdo
  PIN tdo_en
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.264 0 141.288 0.084 ;
    END
  END tdo_en
  PIN tms
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.92 0 139.944 0.084 ;
    END
  END tms
  PIN trst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.344 0 139.368 0.084 ;
    END
  END trst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  287.16 2.151 289.16 193.059 ;
        RECT  281.16 2.151 283.16 193.059 ;
        RECT  275.16 2.151 277.16 193.059 ;
        RECT  269.16 2.151 271.16 193.059 ;
        RECT  263.16 2.151 265.16 193.059 ;
        RECT  257.16 2.151 259.16 193.059 ;
        RECT  251.16 2.151 253.16 193.059 ;
        RECT  245.16 2.151 247.16 193.059 ;
        RECT  239.16 2.151 241.16 193.059 ;
        RECT  233.16 2.151 235.16 193.059 ;
        RECT  227.16 2.151 229.16 193.059 ;
        RECT  221.16 2.151 223.16 193.059 ;
        RECT  215.16 2.151 217.16 193.059 ;
        RECT  209.16 2.151 211.16 193.059 ;
        RECT  203.16 2.151 205.16 193.059 ;
        RECT  197.16 2.151 199.16 193.059 ;
        RECT  191.16 2.151 193.16 193.059 ;
        RECT  185.16 2.151 187.16 193.059 ;
        RECT  179.16 2.151 181.16 193.059 ;
        RECT  173.16 2.151 175.16 193.059 ;
        RECT  167.16 2.151 169.16 193.059 ;
        RECT  161.16 2.151 163.16 193.059 ;
        RECT  155.16 2.151 157.16 193.059 ;
        RECT  149.16 2.151 151.16 193.059 ;
        RECT  143.16 2.151 145.16 193.059 ;
        RECT  137.16 2.151 139.16 193.059 ;
        RECT  131.16 2.151 133.16 193.059 ;
        RECT  125.16 2.151 127.16 193.059 ;
        RECT  119.16 2.151 121.16 193.059 ;
        RECT  113.16 2.151 115.16 193.059 ;
        RECT  107.16 2.151 109.16 193.059 ;
        RECT  101.16 2.151 103.16 193.059 ;
        RECT  95.16 2.151 97.16 193.059 ;
        RECT  89.16 2.151 91.16 193.059 ;
        RECT  83.16 2.151 85.16 193.059 ;
        RECT  77.16 2.151 79.16 193.059 ;
        RECT  71.16 2.151 73.16 193.059 ;
        RECT  65.16 2.151 67.16 193.059 ;
        RECT  59.16 2.151 61.16 193.059 ;
        RECT  53.16 2.151 55.16 193.059 ;
        RECT  47.16 2.151 49.16 193.059 ;
        RECT  41.16 2.151 43.16 193.059 ;
        RECT  35.16 2.151 37.16 193.059 ;
        RECT  29.16 2.151 31.16 193.059 ;
        RECT  23.16 2.151 25.16 193.059 ;
        RECT  17.16 2.151 19.16 193.059 ;
        RECT  11.16 2.151 13.16 193.059 ;
        RECT  5.16 2.151 7.16 193.059 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  284.16 2.151 286.16 193.059 ;
        RECT  278.16 2.151 280.16 193.059 ;
        RECT  272.16 2.151 274.16 193.059 ;
        RECT  266.16 2.151 268.16 193.059 ;
        RECT  260.16 2.151 262.16 193.059 ;
        RECT  254.16 2.151 256.16 193.059 ;
        RECT  248.16 2.151 250.16 193.059 ;
        RECT  242.16 2.151 244.16 193.059 ;
        RECT  236.16 2.151 238.16 193.059 ;
        RECT  230.16 2.151 232.16 193.059 ;
        RECT  224.16 2.151 226.16 193.059 ;
        RECT  218.16 2.151 220.16 193.059 ;
        RECT  212.16 2.151 214.16 193.059 ;
        RECT  206.16 2.151 208.16 193.059 ;
        RECT  200.16 2.151 202.16 193.059 ;
        RECT  194.16 2.151 196.16 193.059 ;
        RECT  188.16 2.151 190.16 193.059 ;
        RECT  182.16 2.151 184.16 193.059 ;
        RECT  176.16 2.151 178.16 193.059 ;
        RECT  170.16 2.151 172.16 193.059 ;
        RECT  164.16 2.151 166.16 193.059 ;
        RECT  158.16 2.151 160.16 193.059 ;
        RECT  152.16 2.151 154.16 193.059 ;
        RECT  146.16 2.151 148.16 193.059 ;
        RECT  140.16 2.151 142.16 193.059 ;
        RECT  134.16 2.151 136.16 193.059 ;
        RECT  128.16 2.151 130.16 193.059 ;
        RECT  122.16 2.151 124.16 193.059 ;
        RECT  116.16 2.151 118.16 193.059 ;
        RECT  110.16 2.151 112.16 193.059 ;
        RECT  104.16 2.151 106.16 193.059 ;
        RECT  98.16 2.151 100.16 193.059 ;
        RECT  92.16 2.151 94.16 193.059 ;
        RECT  86.16 2.151 88.16 193.059 ;
        RECT  80.16 2.151 82.16 193.059 ;
        RECT  74.16 2.151 76.16 193.059 ;
        RECT  68.16 2.151 70.16 193.059 ;
        RECT  62.16 2.151 64.16 193.059 ;
        RECT  56.16 2.151 58.16 193.059 ;
        RECT  50.16 2.151 52.16 193.059 ;
        RECT  44.16 2.151 46.16 193.059 ;
        RECT  38.16 2.151 40.16 193.059 ;
        RECT  32.16 2.151 34.16 193.059 ;
        RECT  26.16 2.151 28.16 193.059 ;
        RECT  20.16 2.151 22.16 193.059 ;
        RECT  14.16 2.151 16.16 193.059 ;
        RECT  8.16 2.151 10.16 193.059 ;
        RECT  2.16 2.151 4.16 193.059 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 290.412 195.21 ;
    LAYER LVTP ;
     RECT  0 0 290.412 195.21 ;
    LAYER RVTN ;
     RECT  0 0 290.412 195.21 ;
    LAYER RVTP ;
     RECT  0 0 290.412 195.21 ;
    LAYER SLVTN ;
     RECT  0 0 290.412 195.21 ;
    LAYER SLVTP ;
     RECT  0 0 290.412 195.21 ;
    LAYER M1 ;
     RECT  0 0 290.412 195.21 ;
    LAYER M2 ;
     RECT  0 0 290.412 195.21 ;
    LAYER M3 ;
     RECT  0 0 290.412 195.21 ;
    LAYER M4 ;
     RECT  0 0 290.412 195.21 ;
    LAYER M5 ;
     RECT  0 0 290.412 195.21 ;
    LAYER M6 ;
     RECT  0 0 290.412 195.21 ;
    LAYER M7 ;
     RECT  0 0 290.412 195.21 ;
    LAYER M8 ;
     RECT  0 0 290.412 195.21 ;
    LAYER M9 ;
     RECT  0 0 290.412 195.21 ;
  END
END rrb
END LIBRARY
