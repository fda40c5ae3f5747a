#ifndef SCENE_H
#define SCENE_H

#include <stdint.h>

#include "hdrm_model.h"

enum scene_kind { SCENE_NATURAL, SCENE_GHOSTS, SCENE_RAMPS, SCENE_NOISE, SCENE_FLAT };

#define SCENE_MAX_OBJECTS 8

/* A small object that sits at another place in one bracket (it moved). */
struct scene_object {
    int x[3];                            /* left column per bracket */
    int y[3];                            /* top row per bracket */
    int width;
    int height;
    double radiance;
};

struct scene {
    enum scene_kind kind;
    int frame_width;
    int height;
    uint64_t seed;
    double exposure[3];                  /* relative to the reference */
    int black[3][4];
    double read_noise;                   /* DN */
    double shot_gain;                    /* DN per electron */
    double flat_radiance;                /* SCENE_FLAT */
    int object_count;
    struct scene_object objects[SCENE_MAX_OBJECTS];
};

void scene_init(struct scene *scene, enum scene_kind kind, int frame_width, int height, uint64_t seed, const struct hdrm_regs *regs);
void scene_add_object(struct scene *scene, int x, int y, int width, int height, double radiance, int moved_bracket, int dx, int dy);
void scene_quad(const struct scene *scene, int x, int y, struct hdrm_quad *quad);
void scene_stripe(const struct scene *scene, int x0, int width, struct hdrm_stripe *stripe);
int scene_in_object(const struct scene_object *object, int bracket, int x, int y);

/* CASE SETTINGS */

void settings_phone(struct hdrm_regs *regs);
void settings_phone_b(struct hdrm_regs *regs);
void settings_noise(struct hdrm_regs *regs);
void scene_natural(struct scene *scene, int frame_width, int height, uint64_t seed, const struct hdrm_regs *regs);
void scene_ghosts(struct scene *scene, int frame_width, int height, uint64_t seed, const struct hdrm_regs *regs);

#endif
