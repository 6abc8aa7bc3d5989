/* noia_rake_ff_n40C_1v95 cut to one pin of each pattern */
library (noia_rake_ff_n40C_1v95) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1nW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.95;

  voltage_map("VGND", 0.00);
  voltage_map("VPWR", 1.95);
  lu_table_template(template_32) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.122474,0.282311,0.499661");
    index_2("0.040087,0.290244,1.0363899");
  }
  lu_table_template(template_33) {
    variable_1 : total_output_net_capacitance;
    index_1("0.040087,0.0812839,0.290244,1.0363899");
  }
  lu_table_template(template_34) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.122474,0.282311,0.499661");
    index_2("0.040087,0.0812839,0.290244,1.0363899");
  }
  lu_table_template(template_57) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.01,0.023051,0.053133,0.122474,0.282311,0.49969");
    index_2("0,0.01,0.023051,0.053133,0.122474,0.282311,0.499799");
  }
  lu_table_template(template_179) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.122474,0.282311,0.498821");
    index_2("0.0052304,0.013481,0.121215,0.363474");
  }
  lu_table_template(template_180) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0052304,0.013481,0.040424,0.121215,0.363474");
  }
  lu_table_template(template_181) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.122474,0.282311,0.498821");
    index_2("0.0052304,0.013481,0.040424,0.121215,0.363474");
  }
  lu_table_template(template_213) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.01,0.023051,0.053133,0.122474,0.282311,0.498821");
    index_2("0,0.01,0.023051,0.053133,0.122474,0.282311,0.499775");
  }
  lu_table_template(template_254) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.01,0.023051,0.053133,0.122474,0.282311,0.499661");
    index_2("0,0.01,0.023051,0.053133,0.122474,0.282311,0.499688");
  }
  lu_table_template(template_389) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.122474,0.282311,0.499661");
    index_2("0.0012264,0.040424,0.121215,0.363474");
  }
  lu_table_template(template_390) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0012264,0.0044958,0.013481,0.040424,0.121215,0.363474");
  }
  lu_table_template(template_391) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.122474,0.282311,0.499661");
    index_2("0.0012264,0.013481,0.121215,0.363474");
  }
  lu_table_template(template_392) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0012264,0.0014993,0.0044958,0.013481,0.040424,0.121215,0.363474");
  }
  lu_table_template(template_393) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.122474,0.282311,0.499661");
    index_2("0.0012264,0.121215,0.363474");
  }
  cell ("noia_rake") {
    area : 2338210.969;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VGND") {
      pg_type : primary_ground;
      voltage_name : "VGND";
    }
    pg_pin("VPWR") {
      pg_type : primary_power;
      voltage_name : "VPWR";
    }
    pin("clk_adc") {
      direction : input;
      clock : true;
      capacitance : 0.0091;
      rise_capacitance : 0.009086;
      rise_capacitance_range (0.009086, 0.009086);
      fall_capacitance : 0.008123;
      fall_capacitance_range (0.008123, 0.008123);
      max_transition : 0.49969;
    }
    pin("rst_adc_n") {
      direction : input;
      capacitance : 0.0087;
      rise_capacitance : 0.008657;
      rise_capacitance_range (0.008657, 0.008657);
      fall_capacitance : 0.008498;
      fall_capacitance_range (0.008498, 0.008498);
      max_transition : 0.49988;
    }
    pin("adc_sample[0]") {
      direction : input;
      capacitance : 0.0052;
      rise_capacitance : 0.005160;
      rise_capacitance_range (0.005160, 0.005160);
      fall_capacitance : 0.004925;
      fall_capacitance_range (0.004925, 0.004925);
      max_transition : 0.49980;
      timing() {
        related_pin : "clk_adc";
        timing_type : hold_rising;
        rise_constraint(template_57) {
 values("0.0712,0.06871,0.06545,0.05796,0.04244,0.0226,0.01313",\
 "0.07404,0.07155,0.06829,0.0608,0.04527,0.02544,0.01597",\
 "0.07776,0.07526,0.072,0.06451,0.04899,0.02915,0.01968",\
 "0.08686,0.08437,0.08111,0.07362,0.05809,0.03826,0.02879",\
 "0.10644,0.10395,0.10069,0.0932,0.07768,0.05784,0.04837",\
 "0.13085,0.12835,0.1251,0.1176,0.10208,0.08224,0.07277",\
 "0.14021,0.13772,0.13446,0.12697,0.11144,0.09161,0.08214");
        }
        fall_constraint(template_57) {
 values("0.03461,0.0311,0.0265,0.01483,-0.01199,-0.06055,-0.10624",\
 "0.03745,0.03393,0.02933,0.01767,-0.00915,-0.05771,-0.1034",\
 "0.04116,0.03765,0.03305,0.02138,-0.00544,-0.054,-0.09969",\
 "0.05027,0.04675,0.04215,0.03049,0.00367,-0.04489,-0.09058",\
 "0.06985,0.06633,0.06173,0.05007,0.02325,-0.02531,-0.071",\
 "0.09426,0.09074,0.08614,0.07447,0.04765,-0.0009,-0.0466",\
 "0.10362,0.1001,0.0955,0.08384,0.05702,0.00846,-0.03723");
        }
      }
      timing() {
        related_pin : "clk_adc";
        timing_type : setup_rising;
        rise_constraint(template_57) {
 values("0.04677,0.04953,0.05313,0.0614,0.07857,0.10049,0.11096",\
 "0.0442,0.04696,0.05056,0.05884,0.076,0.09792,0.10839",\
 "0.04084,0.0436,0.0472,0.05548,0.07264,0.09456,0.10503",\
 "0.0326,0.03536,0.03896,0.04724,0.0644,0.08632,0.09679",\
 "0.01489,0.01764,0.02124,0.02952,0.04668,0.06861,0.07907",\
 "-0.00719,-0.00443,-0.00084,0.00744,0.02461,0.04653,0.057",\
 "-0.01567,-0.01291,-0.00931,-0.00103,0.01613,0.03806,0.04852");
        }
        fall_constraint(template_57) {
 values("0.10368,0.10757,0.11265,0.12554,0.15519,0.20885,0.25935",\
 "0.10111,0.105,0.11008,0.12297,0.15262,0.20628,0.25679",\
 "0.09775,0.10164,0.10672,0.11962,0.14926,0.20293,0.25343",\
 "0.08951,0.0934,0.09848,0.11138,0.14102,0.19469,0.24519",\
 "0.07179,0.07568,0.08077,0.09366,0.1233,0.17697,0.22747",\
 "0.04972,0.05361,0.05869,0.07158,0.10123,0.15489,0.20539",\
 "0.04124,0.04513,0.05022,0.06311,0.09275,0.14642,0.19692");
        }
      }
    }
    pin("hclk") {
      direction : input;
      clock : true;
      capacitance : 0.0305;
      rise_capacitance : 0.030471;
      rise_capacitance_range (0.030471, 0.030471);
      fall_capacitance : 0.029508;
      fall_capacitance_range (0.029508, 0.029508);
      max_transition : 0.49882;
    }
    pin("hresetn") {
      direction : input;
      capacitance : 0.0101;
      rise_capacitance : 0.010135;
      rise_capacitance_range (0.010135, 0.010135);
      fall_capacitance : 0.009647;
      fall_capacitance_range (0.009647, 0.009647);
      max_transition : 0.49959;
    }
    pin("ahb_hwdata[3]") {
      direction : input;
      capacitance : 0.0088;
      rise_capacitance : 0.008778;
      rise_capacitance_range (0.008778, 0.008778);
      fall_capacitance : 0.008590;
      fall_capacitance_range (0.008590, 0.008590);
      max_transition : 0.49978;
      timing() {
        related_pin : "hclk";
        timing_type : hold_rising;
        rise_constraint(template_213) {
 values("-0.50488,-0.50754,-0.511,-0.51707,-0.5217,-0.51997,-0.50902",\
 "-0.50203,-0.5047,-0.50816,-0.51423,-0.51885,-0.51713,-0.50617",\
 "-0.4983,-0.50096,-0.50443,-0.51049,-0.51512,-0.51339,-0.50244",\
 "-0.48921,-0.49187,-0.49533,-0.5014,-0.50603,-0.5043,-0.49335",\
 "-0.46978,-0.47245,-0.47591,-0.48198,-0.4866,-0.48488,-0.47392",\
 "-0.44567,-0.44834,-0.4518,-0.45787,-0.46249,-0.46077,-0.44981",\
 "-0.43609,-0.43875,-0.44222,-0.44829,-0.45291,-0.45119,-0.44023");
        }
        fall_constraint(template_213) {
 values("-0.51251,-0.51618,-0.52096,-0.53255,-0.55636,-0.59609,-0.63756",\
 "-0.50967,-0.51333,-0.51812,-0.52971,-0.55351,-0.59324,-0.63471",\
 "-0.50593,-0.5096,-0.51438,-0.52597,-0.54978,-0.58951,-0.63098",\
 "-0.49684,-0.50051,-0.50529,-0.51688,-0.54069,-0.58042,-0.62189",\
 "-0.47742,-0.48108,-0.48587,-0.49746,-0.52126,-0.56099,-0.60246",\
 "-0.45331,-0.45697,-0.46176,-0.47335,-0.49715,-0.53688,-0.57835",\
 "-0.44372,-0.44739,-0.45217,-0.46376,-0.48757,-0.5273,-0.56877");
        }
      }
      timing() {
        related_pin : "hclk";
        timing_type : setup_rising;
        rise_constraint(template_213) {
 values("0.61227,0.61522,0.61905,0.62575,0.63086,0.62896,0.61685",\
 "0.6097,0.61265,0.61647,0.62318,0.62829,0.62639,0.61428",\
 "0.60632,0.60927,0.61309,0.6198,0.62491,0.62301,0.6109",\
 "0.5981,0.60104,0.60487,0.61158,0.61669,0.61478,0.60267",\
 "0.58052,0.58347,0.58729,0.594,0.59911,0.59721,0.5851",\
 "0.55871,0.56165,0.56548,0.57219,0.5773,0.57539,0.56328",\
 "0.55004,0.55298,0.55681,0.56352,0.56863,0.56672,0.55462");
        }
        fall_constraint(template_213) {
 values("0.63684,0.64089,0.64618,0.65899,0.6853,0.72921,0.77505",\
 "0.63427,0.63832,0.64361,0.65641,0.68273,0.72664,0.77248",\
 "0.63089,0.63494,0.64023,0.65304,0.67935,0.72326,0.7691",\
 "0.62266,0.62671,0.632,0.64481,0.67112,0.71504,0.76087",\
 "0.60509,0.60914,0.61443,0.62723,0.65355,0.69746,0.7433",\
 "0.58327,0.58732,0.59261,0.60542,0.63173,0.67565,0.72148",\
 "0.5746,0.57865,0.58394,0.59675,0.62306,0.66697,0.71281");
        }
      }
    }
    pin("ahb_hrdata[0]") {
      direction : output;
      capacitance : 0.0052;
      rise_capacitance : 0.005230;
      rise_capacitance_range (0.005230, 0.005230);
      fall_capacitance : 0.005230;
      fall_capacitance_range (0.005230, 0.005230);
      max_transition : 0.50000;
      max_capacitance : 0.36347;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_179) {
 values("0.63449,0.65801,0.95483,1.61649",\
 "0.66792,0.69143,0.98825,1.64991",\
 "0.69088,0.7144,1.01122,1.67288",\
 "0.70001,0.72353,1.02035,1.682");
        }
        rise_transition(template_180) {
 values("0.0294,0.06124,0.17013,0.49775,1.48075");
        }
        cell_fall(template_181) {
 values("0.63971,0.65789,0.70908,0.85909,1.31047",\
 "0.67314,0.69131,0.7425,0.89251,1.3439",\
 "0.6961,0.71428,0.76546,0.91547,1.36686",\
 "0.70523,0.72341,0.77459,0.9246,1.37599");
        }
        fall_transition(template_180) {
 values("0.0223,0.04097,0.10631,0.30825,0.92129");
        }
      }
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_179) {
 values("0.63517,0.65868,0.9555,1.61716",\
 "0.66859,0.69211,0.98893,1.65059",\
 "0.69156,0.71507,1.01189,1.67355",\
 "0.70068,0.7242,1.02102,1.68268");
        }
        rise_transition(template_180) {
 values("0.0294,0.06124,0.17013,0.49775,1.48075");
        }
        cell_fall(template_181) {
 values("0.64016,0.65834,0.70953,0.85953,1.31092",\
 "0.67358,0.69176,0.74295,0.89296,1.34435",\
 "0.69655,0.71473,0.76591,0.91592,1.36731",\
 "0.70568,0.72385,0.77504,0.92505,1.37644");
        }
        fall_transition(template_180) {
 values("0.0223,0.04097,0.10631,0.30825,0.92129");
        }
      }
    }
    pin("srch_data[0]") {
      direction : input;
      capacitance : 0.0120;
      rise_capacitance : 0.011956;
      rise_capacitance_range (0.011956, 0.011956);
      fall_capacitance : 0.011131;
      fall_capacitance_range (0.011131, 0.011131);
      max_transition : 0.49969;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_254) {
 values("0.51231,0.50962,0.50613,0.49706,0.4821,0.46676,0.46566",\
 "0.51515,0.51247,0.50898,0.49991,0.48495,0.46961,0.46851",\
 "0.51888,0.51619,0.51271,0.50363,0.48867,0.47334,0.47223",\
 "0.52799,0.5253,0.52181,0.51274,0.49778,0.48245,0.48134",\
 "0.54751,0.54482,0.54134,0.53226,0.5173,0.50197,0.50086",\
 "0.57156,0.56888,0.56539,0.55632,0.54136,0.52602,0.52492",\
 "0.58167,0.57898,0.57549,0.56642,0.55146,0.53612,0.53502");
        }
        fall_constraint(template_254) {
 values("0.46009,0.45655,0.4519,0.44027,0.41125,0.35277,0.29489",\
 "0.46294,0.45939,0.45475,0.44312,0.4141,0.35562,0.29774",\
 "0.46667,0.46312,0.45848,0.44685,0.41782,0.35935,0.30147",\
 "0.47578,0.47223,0.46759,0.45596,0.42693,0.36846,0.31058",\
 "0.4953,0.49175,0.48711,0.47548,0.44645,0.38798,0.3301",\
 "0.51935,0.5158,0.51116,0.49953,0.4705,0.41203,0.35415",\
 "0.52946,0.52591,0.52126,0.50964,0.48061,0.42213,0.36426");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_254) {
 values("-0.24894,-0.24597,-0.24212,-0.23209,-0.21556,-0.19861,-0.19739",\
 "-0.25152,-0.24855,-0.2447,-0.23467,-0.21813,-0.20118,-0.19997",\
 "-0.25489,-0.25192,-0.24807,-0.23804,-0.2215,-0.20455,-0.20334",\
 "-0.26313,-0.26016,-0.25631,-0.24628,-0.22975,-0.2128,-0.21158",\
 "-0.28079,-0.27782,-0.27397,-0.26394,-0.24741,-0.23046,-0.22924",\
 "-0.30256,-0.29959,-0.29573,-0.28571,-0.26917,-0.25222,-0.251",\
 "-0.3117,-0.30873,-0.30487,-0.29485,-0.27831,-0.26136,-0.26014");
        }
        fall_constraint(template_254) {
 values("-0.16596,-0.16204,-0.15691,-0.14405,-0.11197,-0.04734,0.01663",\
 "-0.16854,-0.16461,-0.15948,-0.14663,-0.11455,-0.04992,0.01405",\
 "-0.17191,-0.16798,-0.16285,-0.15,-0.11792,-0.05329,0.01068",\
 "-0.18015,-0.17623,-0.1711,-0.15824,-0.12616,-0.06153,0.00244",\
 "-0.19781,-0.19389,-0.18876,-0.1759,-0.14382,-0.07919,-0.01522",\
 "-0.21957,-0.21565,-0.21052,-0.19767,-0.16558,-0.10096,-0.03698",\
 "-0.22871,-0.22479,-0.21966,-0.20681,-0.17472,-0.1101,-0.04613");
        }
      }
    }
    pin("sym_data[0]") {
      direction : output;
      capacitance : 0.0012;
      rise_capacitance : 0.001226;
      rise_capacitance_range (0.001226, 0.001226);
      fall_capacitance : 0.001226;
      fall_capacitance_range (0.001226, 0.001226);
      max_transition : 0.50000;
      max_capacitance : 0.36347;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_389) {
 values("2.36755,2.47821,2.70112,3.36034",\
 "2.40108,2.51174,2.73465,3.39387",\
 "2.42399,2.53464,2.75756,3.41678",\
 "2.43361,2.54427,2.76718,3.4264");
        }
        rise_transition(template_390) {
 values("0.01641,0.02758,0.06161,0.17008,0.49763,1.48008");
        }
        cell_fall(template_391) {
 values("2.421,2.45031,2.65144,3.10134",\
 "2.45453,2.48384,2.68497,3.13487",\
 "2.47744,2.50674,2.70788,3.15778",\
 "2.48706,2.51637,2.7175,3.1674");
        }
        fall_transition(template_392) {
 values("0.01326,0.01398,0.02062,0.04101,0.10633,0.3086,0.91719");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_393) {
 values("2.98194,3.31551,3.97473",\
 "3.01547,3.34904,4.00826",\
 "3.03838,3.37195,4.03116",\
 "3.048,3.38157,4.04079");
        }
        rise_transition(template_390) {
 values("0.01642,0.02758,0.06161,0.17009,0.49764,1.48009");
        }
        cell_fall(template_391) {
 values("2.93633,2.96563,3.16677,3.61667",\
 "2.96986,2.99916,3.2003,3.65019",\
 "2.99276,3.02207,3.22321,3.6731",\
 "3.00239,3.03169,3.23283,3.68272");
        }
        fall_transition(template_392) {
 values("0.01326,0.01398,0.02062,0.04101,0.10633,0.3086,0.91719");
        }
      }
    }
    pin("sym_valid") {
      direction : output;
      capacitance : 0.0401;
      rise_capacitance : 0.040087;
      rise_capacitance_range (0.040087, 0.040087);
      fall_capacitance : 0.040087;
      fall_capacitance_range (0.040087, 0.040087);
      max_transition : 0.50000;
      max_capacitance : 1.03639;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_32) {
 values("2.2684,2.52265,3.27375",\
 "2.30192,2.55618,3.30728",\
 "2.32483,2.57909,3.33019",\
 "2.33445,2.58871,3.33981");
        }
        rise_transition(template_33) {
 values("0.06634,0.12439,0.42704,1.50594");
        }
        cell_fall(template_34) {
 values("2.25411,2.27627,2.36687,2.67987",\
 "2.28764,2.3098,2.4004,2.7134",\
 "2.31055,2.33271,2.42331,2.73631",\
 "2.32017,2.34233,2.43293,2.74593");
        }
        fall_transition(template_33) {
 values("0.03569,0.05729,0.17612,0.61243");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_32) {
 values("2.26958,2.52383,3.27493",\
 "2.3031,2.55736,3.30846",\
 "2.32601,2.58027,3.33137",\
 "2.33564,2.58989,3.34099");
        }
        rise_transition(template_33) {
 values("0.06634,0.12439,0.42704,1.50594");
        }
        cell_fall(template_34) {
 values("2.25455,2.27671,2.36731,2.68031",\
 "2.28808,2.31024,2.40084,2.71384",\
 "2.31099,2.33315,2.42375,2.73675",\
 "2.32061,2.34277,2.43337,2.74637");
        }
        fall_transition(template_33) {
 values("0.03569,0.05729,0.17612,0.61243");
        }
      }
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.0097;
      rise_capacitance : 0.009654;
      rise_capacitance_range (0.009654, 0.009654);
      fall_capacitance : 0.008691;
      fall_capacitance_range (0.008691, 0.008691);
      max_transition : 0.49966;
    }
    pin("rst_core_n") {
      direction : input;
      capacitance : 0.0174;
      rise_capacitance : 0.017365;
      rise_capacitance_range (0.017365, 0.017365);
      fall_capacitance : 0.017206;
      fall_capacitance_range (0.017206, 0.017206);
      max_transition : 0.49961;
    }
    pin("scan_clk") {
      direction : input;
      capacitance : 0.0091;
      rise_capacitance : 0.009068;
      rise_capacitance_range (0.009068, 0.009068);
      fall_capacitance : 0.008807;
      fall_capacitance_range (0.008807, 0.008807);
      max_transition : 0.49983;
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.0114;
      rise_capacitance : 0.011356;
      rise_capacitance_range (0.011356, 0.011356);
      fall_capacitance : 0.010868;
      fall_capacitance_range (0.010868, 0.010868);
      max_transition : 0.49927;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0111;
      rise_capacitance : 0.011076;
      rise_capacitance_range (0.011076, 0.011076);
      fall_capacitance : 0.010251;
      fall_capacitance_range (0.010251, 0.010251);
      max_transition : 0.49960;
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.0040;
      rise_capacitance : 0.003974;
      rise_capacitance_range (0.003974, 0.003974);
      fall_capacitance : 0.003809;
      fall_capacitance_range (0.003809, 0.003809);
      max_transition : 0.49989;
    }
    pin("scan_out[0]") {
      direction : output;
      same_signal : "0";
      capacitance : 0.0042;
      rise_capacitance : 0.004159;
      rise_capacitance_range (0.004159, 0.004159);
      fall_capacitance : 0.004159;
      fall_capacitance_range (0.004159, 0.004159);
      max_transition : 0.50000;
      max_capacitance : 0.23713;
    }
  }
}
