# layout picture: technology and cell LEFs
export PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_DF*.lef)
