# natal_cnr abstract, written by make views (flow/handoff_views.tcl) from the routed layout
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO natal_cnr
  FOREIGN natal_cnr 0 0 ;
  CLASS BLOCK ;
  SIZE 269.784 BY 170.37 ;
  PIN pix_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.88 170.286 134.904 170.37 ;
    END
  END pix_clk
  PIN pix_in_cb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.672 0.07 84.704 ;
    END
  END pix_in_cb[0]
  PIN pix_in_cb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.928 0.07 84.96 ;
    END
  END pix_in_cb[1]
  PIN pix_in_cb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.184 0.07 85.216 ;
    END
  END pix_in_cb[2]
  PIN pix_in_cb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.44 0.07 85.472 ;
    END
  END pix_in_cb[3]
  PIN pix_in_cb[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.696 0.07 85.728 ;
    END
  END pix_in_cb[4]
  PIN pix_in_cb[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.952 0.07 85.984 ;
    END
  END pix_in_cb[5]
  PIN pix_in_cb[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.208 0.07 86.24 ;
    END
  END pix_in_cb[6]
  PIN pix_in_cb[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.464 0.07 86.496 ;
    END
  END pix_in_cb[7]
  PIN pix_in_cb[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.72 0.07 86.752 ;
    END
  END pix_in_cb[8]
  PIN pix_in_cb[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.416 0.07 84.448 ;
    END
  END pix_in_cb[9]
  PIN pix_in_cr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.976 0.07 87.008 ;
    END
  END pix_in_cr[0]
  PIN pix_in_cr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.232 0.07 87.264 ;
    END
  END pix_in_cr[1]
  PIN pix_in_cr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.488 0.07 87.52 ;
    END
  END pix_in_cr[2]
  PIN pix_in_cr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.744 0.07 87.776 ;
    END
  END pix_in_cr[3]
  PIN pix_in_cr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88 0.07 88.032 ;
    END
  END pix_in_cr[4]
  PIN pix_in_cr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.256 0.07 88.288 ;
    END
  END pix_in_cr[5]
  PIN pix_in_cr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.512 0.07 88.544 ;
    END
  END pix_in_cr[6]
  PIN pix_in_cr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.768 0.07 88.8 ;
    END
  END pix_in_cr[7]
  PIN pix_in_cr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.024 0.07 89.056 ;
    END
  END pix_in_cr[8]
  PIN pix_in_cr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.28 0.07 89.312 ;
    END
  END pix_in_cr[9]
  PIN pix_in_eol
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.6 0.07 81.632 ;
    END
  END pix_in_eol
  PIN pix_in_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.344 0.07 81.376 ;
    END
  END pix_in_sof
  PIN pix_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.088 0.07 81.12 ;
    END
  END pix_in_valid
  PIN pix_in_y[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.392 0.07 83.424 ;
    END
  END pix_in_y[0]
  PIN pix_in_y[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.648 0.07 83.68 ;
    END
  END pix_in_y[1]
  PIN pix_in_y[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.856 0.07 81.888 ;
    END
  END pix_in_y[2]
  PIN pix_in_y[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.112 0.07 82.144 ;
    END
  END pix_in_y[3]
  PIN pix_in_y[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.368 0.07 82.4 ;
    END
  END pix_in_y[4]
  PIN pix_in_y[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.624 0.07 82.656 ;
    END
  END pix_in_y[5]
  PIN pix_in_y[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.88 0.07 82.912 ;
    END
  END pix_in_y[6]
  PIN pix_in_y[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.136 0.07 83.168 ;
    END
  END pix_in_y[7]
  PIN pix_in_y[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.904 0.07 83.936 ;
    END
  END pix_in_y[8]
  PIN pix_in_y[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.16 0.07 84.192 ;
    END
  END pix_in_y[9]
  PIN pix_out_cb[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 84.928 269.784 84.96 ;
    END
  END pix_out_cb[0]
  PIN pix_out_cb[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 85.184 269.784 85.216 ;
    END
  END pix_out_cb[1]
  PIN pix_out_cb[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 85.44 269.784 85.472 ;
    END
  END pix_out_cb[2]
  PIN pix_out_cb[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 85.696 269.784 85.728 ;
    END
  END pix_out_cb[3]
  PIN pix_out_cb[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 85.952 269.784 85.984 ;
    END
  END pix_out_cb[4]
  PIN pix_out_cb[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 86.208 269.784 86.24 ;
    END
  END pix_out_cb[5]
  PIN pix_out_cb[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 86.464 269.784 86.496 ;
    END
  END pix_out_cb[6]
  PIN pix_out_cb[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 86.72 269.784 86.752 ;
    END
  END pix_out_cb[7]
  PIN pix_out_cb[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 84.416 269.784 84.448 ;
    END
  END pix_out_cb[8]
  PIN pix_out_cb[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 84.672 269.784 84.704 ;
    END
  END pix_out_cb[9]
  PIN pix_out_cr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 86.976 269.784 87.008 ;
    END
  END pix_out_cr[0]
  PIN pix_out_cr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 87.232 269.784 87.264 ;
    END
  END pix_out_cr[1]
  PIN pix_out_cr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 87.488 269.784 87.52 ;
    END
  END pix_out_cr[2]
  PIN pix_out_cr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 87.744 269.784 87.776 ;
    END
  END pix_out_cr[3]
  PIN pix_out_cr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 88 269.784 88.032 ;
    END
  END pix_out_cr[4]
  PIN pix_out_cr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 88.256 269.784 88.288 ;
    END
  END pix_out_cr[5]
  PIN pix_out_cr[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 88.512 269.784 88.544 ;
    END
  END pix_out_cr[6]
  PIN pix_out_cr[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 88.768 269.784 88.8 ;
    END
  END pix_out_cr[7]
  PIN pix_out_cr[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 89.024 269.784 89.056 ;
    END
  END pix_out_cr[8]
  PIN pix_out_cr[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 89.28 269.784 89.312 ;
    END
  END pix_out_cr[9]
  PIN pix_out_eol
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 81.6 269.784 81.632 ;
    END
  END pix_out_eol
  PIN pix_out_sof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 81.344 269.784 81.376 ;
    END
  END pix_out_sof
  PIN pix_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 81.088 269.784 81.12 ;
    END
  END pix_out_valid
  PIN pix_out_y[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 83.392 269.784 83.424 ;
    END
  END pix_out_y[0]
  PIN pix_out_y[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 81.856 269.784 81.888 ;
    END
  END pix_out_y[1]
  PIN pix_out_y[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 82.112 269.784 82.144 ;
    END
  END pix_out_y[2]
  PIN pix_out_y[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 82.368 269.784 82.4 ;
    END
  END pix_out_y[3]
  PIN pix_out_y[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 82.624 269.784 82.656 ;
    END
  END pix_out_y[4]
  PIN pix_out_y[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 82.88 269.784 82.912 ;
    END
  END pix_out_y[5]
  PIN pix_out_y[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 83.136 269.784 83.168 ;
    END
  END pix_out_y[6]
  PIN pix_out_y[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 83.648 269.784 83.68 ;
    END
  END pix_out_y[7]
  PIN pix_out_y[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 83.904 269.784 83.936 ;
    END
  END pix_out_y[8]
  PIN pix_out_y[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  269.714 84.16 269.784 84.192 ;
    END
  END pix_out_y[9]
  PIN pix_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.56 170.286 16.584 170.37 ;
    END
  END pix_rst_n
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.368 170.286 16.392 170.37 ;
    END
  END ring_clk
  PIN ring_in_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.288 170.286 18.312 170.37 ;
    END
  END ring_in_addr[0]
  PIN ring_in_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.48 170.286 18.504 170.37 ;
    END
  END ring_in_addr[1]
  PIN ring_in_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.672 170.286 18.696 170.37 ;
    END
  END ring_in_addr[2]
  PIN ring_in_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.864 170.286 18.888 170.37 ;
    END
  END ring_in_addr[3]
  PIN ring_in_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.056 170.286 19.08 170.37 ;
    END
  END ring_in_addr[4]
  PIN ring_in_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.096 170.286 18.12 170.37 ;
    END
  END ring_in_addr[5]
  PIN ring_in_cmd[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.944 170.286 16.968 170.37 ;
    END
  END ring_in_cmd[0]
  PIN ring_in_cmd[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.136 170.286 17.16 170.37 ;
    END
  END ring_in_cmd[1]
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.248 170.286 19.272 170.37 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.44 170.286 19.464 170.37 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.632 170.286 19.656 170.37 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.552 170.286 21.576 170.37 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.744 170.286 21.768 170.37 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.936 170.286 21.96 170.37 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.128 170.286 22.152 170.37 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.32 170.286 22.344 170.37 ;
    END
  END ring_in_data[16]
  PIN ring_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.512 170.286 22.536 170.37 ;
    END
  END ring_in_data[17]
  PIN ring_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.704 170.286 22.728 170.37 ;
    END
  END ring_in_data[18]
  PIN ring_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.896 170.286 22.92 170.37 ;
    END
  END ring_in_data[19]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.088 170.286 23.112 170.37 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.28 170.286 23.304 170.37 ;
    END
  END ring_in_data[20]
  PIN ring_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.824 170.286 19.848 170.37 ;
    END
  END ring_in_data[21]
  PIN ring_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.016 170.286 20.04 170.37 ;
    END
  END ring_in_data[22]
  PIN ring_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.208 170.286 20.232 170.37 ;
    END
  END ring_in_data[23]
  PIN ring_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.4 170.286 20.424 170.37 ;
    END
  END ring_in_data[24]
  PIN ring_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.592 170.286 20.616 170.37 ;
    END
  END ring_in_data[25]
  PIN ring_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.784 170.286 20.808 170.37 ;
    END
  END ring_in_data[26]
  PIN ring_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.472 170.286 23.496 170.37 ;
    END
  END ring_in_data[27]
  PIN ring_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.664 170.286 23.688 170.37 ;
    END
  END ring_in_data[28]
  PIN ring_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.856 170.286 23.88 170.37 ;
    END
  END ring_in_data[29]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.048 170.286 24.072 170.37 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.24 170.286 24.264 170.37 ;
    END
  END ring_in_data[30]
  PIN ring_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.432 170.286 24.456 170.37 ;
    END
  END ring_in_data[31]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.624 170.286 24.648 170.37 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.816 170.286 24.84 170.37 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.008 170.286 25.032 170.37 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.2 170.286 25.224 170.37 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.976 170.286 21 170.37 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.168 170.286 21.192 170.37 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.36 170.286 21.384 170.37 ;
    END
  END ring_in_data[9]
  PIN ring_in_hop[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.328 170.286 17.352 170.37 ;
    END
  END ring_in_hop[0]
  PIN ring_in_hop[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.52 170.286 17.544 170.37 ;
    END
  END ring_in_hop[1]
  PIN ring_in_hop[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.712 170.286 17.736 170.37 ;
    END
  END ring_in_hop[2]
  PIN ring_in_hop[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.904 170.286 17.928 170.37 ;
    END
  END ring_in_hop[3]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.752 170.286 16.776 170.37 ;
    END
  END ring_in_valid
  PIN ring_out_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.736 170.286 26.76 170.37 ;
    END
  END ring_out_addr[0]
  PIN ring_out_addr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.928 170.286 26.952 170.37 ;
    END
  END ring_out_addr[1]
  PIN ring_out_addr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.12 170.286 27.144 170.37 ;
    END
  END ring_out_addr[2]
  PIN ring_out_addr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.312 170.286 27.336 170.37 ;
    END
  END ring_out_addr[3]
  PIN ring_out_addr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.504 170.286 27.528 170.37 ;
    END
  END ring_out_addr[4]
  PIN ring_out_addr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.696 170.286 27.72 170.37 ;
    END
  END ring_out_addr[5]
  PIN ring_out_cmd[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.584 170.286 25.608 170.37 ;
    END
  END ring_out_cmd[0]
  PIN ring_out_cmd[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.776 170.286 25.8 170.37 ;
    END
  END ring_out_cmd[1]
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.888 170.286 27.912 170.37 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.08 170.286 28.104 170.37 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.272 170.286 28.296 170.37 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.464 170.286 28.488 170.37 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.656 170.286 28.68 170.37 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.848 170.286 28.872 170.37 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.192 170.286 30.216 170.37 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.384 170.286 30.408 170.37 ;
    END
  END ring_out_data[16]
  PIN ring_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.576 170.286 30.6 170.37 ;
    END
  END ring_out_data[17]
  PIN ring_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.768 170.286 30.792 170.37 ;
    END
  END ring_out_data[18]
  PIN ring_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.96 170.286 30.984 170.37 ;
    END
  END ring_out_data[19]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.152 170.286 31.176 170.37 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.344 170.286 31.368 170.37 ;
    END
  END ring_out_data[20]
  PIN ring_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.536 170.286 31.56 170.37 ;
    END
  END ring_out_data[21]
  PIN ring_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.728 170.286 31.752 170.37 ;
    END
  END ring_out_data[22]
  PIN ring_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.92 170.286 31.944 170.37 ;
    END
  END ring_out_data[23]
  PIN ring_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.04 170.286 29.064 170.37 ;
    END
  END ring_out_data[24]
  PIN ring_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.232 170.286 29.256 170.37 ;
    END
  END ring_out_data[25]
  PIN ring_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.424 170.286 29.448 170.37 ;
    END
  END ring_out_data[26]
  PIN ring_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.616 170.286 29.64 170.37 ;
    END
  END ring_out_data[27]
  PIN ring_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.808 170.286 29.832 170.37 ;
    END
  END ring_out_data[28]
  PIN ring_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30 170.286 30.024 170.37 ;
    END
  END ring_out_data[29]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.112 170.286 32.136 170.37 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.304 170.286 32.328 170.37 ;
    END
  END ring_out_data[30]
  PIN ring_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.496 170.286 32.52 170.37 ;
    END
  END ring_out_data[31]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.688 170.286 32.712 170.37 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.88 170.286 32.904 170.37 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.072 170.286 33.096 170.37 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.264 170.286 33.288 170.37 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.456 170.286 33.48 170.37 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.648 170.286 33.672 170.37 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.84 170.286 33.864 170.37 ;
    END
  END ring_out_data[9]
  PIN ring_out_hop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.968 170.286 25.992 170.37 ;
    END
  END ring_out_hop[0]
  PIN ring_out_hop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.16 170.286 26.184 170.37 ;
    END
  END ring_out_hop[1]
  PIN ring_out_hop[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.352 170.286 26.376 170.37 ;
    END
  END ring_out_hop[2]
  PIN ring_out_hop[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.544 170.286 26.568 170.37 ;
    END
  END ring_out_hop[3]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.392 170.286 25.416 170.37 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.176 170.286 16.2 170.37 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.856 170.286 161.88 170.37 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.048 170.286 162.072 170.37 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.24 170.286 162.264 170.37 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.432 170.286 162.456 170.37 ;
    END
  END scan_in[11]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.624 170.286 162.648 170.37 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.816 170.286 162.84 170.37 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.008 170.286 163.032 170.37 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.2 170.286 163.224 170.37 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.392 170.286 163.416 170.37 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.584 170.286 163.608 170.37 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.776 170.286 163.8 170.37 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.968 170.286 163.992 170.37 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.16 170.286 164.184 170.37 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.352 170.286 164.376 170.37 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.544 170.286 164.568 170.37 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.736 170.286 164.76 170.37 ;
    END
  END scan_out[11]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.928 170.286 164.952 170.37 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.12 170.286 165.144 170.37 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.312 170.286 165.336 170.37 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.504 170.286 165.528 170.37 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.696 170.286 165.72 170.37 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.888 170.286 165.912 170.37 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.08 170.286 166.104 170.37 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.272 170.286 166.296 170.37 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.464 170.286 166.488 170.37 ;
    END
  END scan_out[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0.000 157.505 269.784 157.585 ;
        RECT  0.000 144.005 269.784 144.085 ;
        RECT  0.000 130.505 269.784 130.585 ;
        RECT  0.000 117.005 269.784 117.085 ;
        RECT  237.660 76.505 248.660 76.585 ;
        RECT  237.660 63.005 248.660 63.085 ;
        RECT  237.660 49.505 248.660 49.585 ;
        RECT  237.660 36.005 248.660 36.085 ;
        RECT  237.660 22.505 248.660 22.585 ;
        RECT  237.660 9.005 248.660 9.085 ;
        RECT  187.660 76.505 198.660 76.585 ;
        RECT  187.660 63.005 198.660 63.085 ;
        RECT  187.660 49.505 198.660 49.585 ;
        RECT  187.660 36.005 198.660 36.085 ;
        RECT  187.660 22.505 198.660 22.585 ;
        RECT  187.660 9.005 198.660 9.085 ;
        RECT  137.660 76.505 148.660 76.585 ;
        RECT  137.660 63.005 148.660 63.085 ;
        RECT  137.660 49.505 148.660 49.585 ;
        RECT  137.660 36.005 148.660 36.085 ;
        RECT  137.660 22.505 148.660 22.585 ;
        RECT  137.660 9.005 148.660 9.085 ;
        RECT  87.660 76.505 98.660 76.585 ;
        RECT  87.660 63.005 98.660 63.085 ;
        RECT  87.660 49.505 98.660 49.585 ;
        RECT  87.660 36.005 98.660 36.085 ;
        RECT  87.660 22.505 98.660 22.585 ;
        RECT  87.660 9.005 98.660 9.085 ;
        RECT  37.660 103.505 269.784 103.585 ;
        RECT  37.660 90.005 269.784 90.085 ;
        RECT  37.660 76.505 68.660 76.585 ;
        RECT  37.660 63.005 68.660 63.085 ;
        RECT  37.660 49.505 68.660 49.585 ;
        RECT  37.660 36.005 68.660 36.085 ;
        RECT  37.660 22.505 68.660 22.585 ;
        RECT  37.660 9.005 68.660 9.085 ;
      LAYER M9 ;
        RECT  257.860 2.151 258.460 168.250 ;
        RECT  247.860 2.151 248.460 168.250 ;
        RECT  237.860 2.151 238.460 168.250 ;
        RECT  227.860 2.151 228.460 168.250 ;
        RECT  217.860 2.151 218.460 168.250 ;
        RECT  207.860 2.151 208.460 168.250 ;
        RECT  197.860 2.151 198.460 168.250 ;
        RECT  187.860 2.151 188.460 168.250 ;
        RECT  177.860 2.151 178.460 168.250 ;
        RECT  167.860 2.151 168.460 168.250 ;
        RECT  157.860 2.151 158.460 168.250 ;
        RECT  147.860 2.151 148.460 168.250 ;
        RECT  137.860 2.151 138.460 168.250 ;
        RECT  127.860 2.151 128.460 168.250 ;
        RECT  117.860 2.151 118.460 168.250 ;
        RECT  107.860 2.151 108.460 168.250 ;
        RECT  97.860 2.151 98.460 168.250 ;
        RECT  87.860 2.151 88.460 168.250 ;
        RECT  77.860 2.151 78.460 168.250 ;
        RECT  67.860 2.151 68.460 168.250 ;
        RECT  57.860 2.151 58.460 168.250 ;
        RECT  47.860 2.151 48.460 168.250 ;
        RECT  37.860 2.151 38.460 168.250 ;
        RECT  27.860 2.151 28.460 168.250 ;
        RECT  17.860 2.151 18.460 168.250 ;
        RECT  7.860 2.151 8.460 168.250 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  0.000 164.255 269.784 164.335 ;
        RECT  0.000 150.755 269.784 150.835 ;
        RECT  0.000 137.255 269.784 137.335 ;
        RECT  0.000 123.755 269.784 123.835 ;
        RECT  0.000 110.255 269.784 110.335 ;
        RECT  42.660 96.755 269.784 96.835 ;
        RECT  42.660 83.255 63.660 83.335 ;
        RECT  42.660 69.755 63.660 69.835 ;
        RECT  42.660 56.255 63.660 56.335 ;
        RECT  42.660 42.755 63.660 42.835 ;
        RECT  42.660 29.255 63.660 29.335 ;
        RECT  42.660 15.755 63.660 15.835 ;
        RECT  42.660 2.255 63.660 2.335 ;
        RECT  12.660 96.755 23.660 96.835 ;
        RECT  12.660 83.255 23.660 83.335 ;
        RECT  12.660 69.755 23.660 69.835 ;
        RECT  12.660 56.255 23.660 56.335 ;
        RECT  12.660 42.755 23.660 42.835 ;
        RECT  12.660 29.255 23.660 29.335 ;
        RECT  12.660 15.755 23.660 15.835 ;
        RECT  12.660 2.255 23.660 2.335 ;
      LAYER M9 ;
        RECT  262.860 2.151 263.460 168.219 ;
        RECT  252.860 2.151 253.460 168.219 ;
        RECT  242.860 2.120 243.460 168.219 ;
        RECT  232.860 2.151 233.460 168.219 ;
        RECT  222.860 2.151 223.460 168.219 ;
        RECT  212.860 2.151 213.460 168.219 ;
        RECT  202.860 2.151 203.460 168.219 ;
        RECT  192.860 2.120 193.460 168.219 ;
        RECT  182.860 2.151 183.460 168.219 ;
        RECT  172.860 2.151 173.460 168.219 ;
        RECT  162.860 2.151 163.460 168.219 ;
        RECT  152.860 2.151 153.460 168.219 ;
        RECT  142.860 2.120 143.460 168.219 ;
        RECT  132.860 2.151 133.460 168.219 ;
        RECT  122.860 2.151 123.460 168.219 ;
        RECT  112.860 2.151 113.460 168.219 ;
        RECT  102.860 2.151 103.460 168.219 ;
        RECT  92.860 2.120 93.460 168.219 ;
        RECT  82.860 2.151 83.460 168.219 ;
        RECT  72.860 2.151 73.460 168.219 ;
        RECT  62.860 2.120 63.460 168.219 ;
        RECT  52.860 2.120 53.460 168.219 ;
        RECT  42.860 2.120 43.460 168.219 ;
        RECT  32.860 2.151 33.460 168.219 ;
        RECT  22.860 2.120 23.460 168.219 ;
        RECT  12.860 2.120 13.460 168.219 ;
        RECT  2.860 2.151 3.460 168.219 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 269.784 170.37 ;
    LAYER M2 ;
     RECT  0 0 269.784 170.37 ;
    LAYER M3 ;
     RECT  0 0 269.784 170.37 ;
    LAYER M4 ;
     RECT  0 0 269.784 170.37 ;
    LAYER M5 ;
     RECT  0 0 269.784 170.37 ;
    LAYER M6 ;
     RECT  0 0 269.784 170.37 ;
    LAYER M7 ;
     RECT  0 0 269.784 170.37 ;
    LAYER M8 ;
     RECT  257.860 2.151 258.460 168.250 ;
     RECT  247.860 2.151 248.460 168.250 ;
     RECT  237.860 2.151 238.460 168.250 ;
     RECT  227.860 2.151 228.460 168.250 ;
     RECT  217.860 2.151 218.460 168.250 ;
     RECT  207.860 2.151 208.460 168.250 ;
     RECT  197.860 2.151 198.460 168.250 ;
     RECT  187.860 2.151 188.460 168.250 ;
     RECT  177.860 2.151 178.460 168.250 ;
     RECT  167.860 2.151 168.460 168.250 ;
     RECT  157.860 2.151 158.460 168.250 ;
     RECT  147.860 2.151 148.460 168.250 ;
     RECT  137.860 2.151 138.460 168.250 ;
     RECT  127.860 2.151 128.460 168.250 ;
     RECT  117.860 2.151 118.460 168.250 ;
     RECT  107.860 2.151 108.460 168.250 ;
     RECT  97.860 2.151 98.460 168.250 ;
     RECT  87.860 2.151 88.460 168.250 ;
     RECT  77.860 2.151 78.460 168.250 ;
     RECT  67.860 2.151 68.460 168.250 ;
     RECT  57.860 2.151 58.460 168.250 ;
     RECT  47.860 2.151 48.460 168.250 ;
     RECT  37.860 2.151 38.460 168.250 ;
     RECT  27.860 2.151 28.460 168.250 ;
     RECT  17.860 2.151 18.460 168.250 ;
     RECT  7.860 2.151 8.460 168.250 ;
     RECT  262.860 2.151 263.460 168.219 ;
     RECT  252.860 2.151 253.460 168.219 ;
     RECT  242.860 2.120 243.460 168.219 ;
     RECT  232.860 2.151 233.460 168.219 ;
     RECT  222.860 2.151 223.460 168.219 ;
     RECT  212.860 2.151 213.460 168.219 ;
     RECT  202.860 2.151 203.460 168.219 ;
     RECT  192.860 2.120 193.460 168.219 ;
     RECT  182.860 2.151 183.460 168.219 ;
     RECT  172.860 2.151 173.460 168.219 ;
     RECT  162.860 2.151 163.460 168.219 ;
     RECT  152.860 2.151 153.460 168.219 ;
     RECT  142.860 2.120 143.460 168.219 ;
     RECT  132.860 2.151 133.460 168.219 ;
     RECT  122.860 2.151 123.460 168.219 ;
     RECT  112.860 2.151 113.460 168.219 ;
     RECT  102.860 2.151 103.460 168.219 ;
     RECT  92.860 2.120 93.460 168.219 ;
     RECT  82.860 2.151 83.460 168.219 ;
     RECT  72.860 2.151 73.460 168.219 ;
     RECT  62.860 2.120 63.460 168.219 ;
     RECT  52.860 2.120 53.460 168.219 ;
     RECT  42.860 2.120 43.460 168.219 ;
     RECT  32.860 2.151 33.460 168.219 ;
     RECT  22.860 2.120 23.460 168.219 ;
     RECT  12.860 2.120 13.460 168.219 ;
     RECT  2.860 2.151 3.460 168.219 ;
  END
END natal_cnr
END LIBRARY
